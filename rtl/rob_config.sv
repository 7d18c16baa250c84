// Configuration requests. Each request takes a response entry in cycle W, in
// input order. Registers, counters and tracker entries are answered in W. A
// schedule access is made in the next free cycle after W, in input order and
// whatever responses wait ahead of it, and a flow-table access when its entry
// heads the queue. The egress starts no data cell while the head entry is
// still waiting for its access, and a flow-table access first stops data
// cells there, so it lands between the data updates in the order in which the
// output stream carries them.
module rob_config #(
  parameter int NUM_SOURCES = 64,
  parameter int RESP_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_tag,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [31:0] trk_cfg_rdata,

  input  logic        arr_valid,
  input  logic        wr_en,
  input  logic        hdr_path,

  input  logic        stat_accept,
  input  logic        stat_duplicate,
  input  logic        stat_window,
  input  logic        stat_lost,
  input  logic [16:0] stat_lost_count,
  input  logic        stat_malformed,
  input  logic        stat_invalid,
  input  logic        stat_cells_out,
  input  logic        stat_record,

  output logic [7:0]  margin,
  input  logic        ts_alive,
  input  logic        hole_any,

  output logic        sched_req,
  output logic        sched_write,
  output logic [7:0]  sched_addr,
  output logic [31:0] sched_wdata,
  input  logic        sched_ack,
  input  logic [31:0] sched_rdata,
  input  logic        sched_init_done,

  output logic        flow_cfg_req,
  output logic        flow_cfg_write,
  output logic [8:0]  flow_cfg_flow,
  output logic        flow_cfg_half,
  input  logic        flow_cfg_ack,
  input  logic [31:0] flow_cfg_rdata,
  input  logic        flow_init_done,

  output logic        init_done,
  output logic        resp_valid,
  output logic [63:0] resp_data,
  input  logic        resp_take,
  output logic        resp_free,
  output logic        egress_hold,
  input  logic        egress_held
);

  import rob_pkg::*;

  localparam int PTR_BITS = $clog2(RESP_DEPTH);
  localparam int COUNTERS = 10;
  localparam logic [15:0] COUNTER_ADDR [COUNTERS] = '{
    REG_CELLS_IN,
    REG_CELLS_OUT,
    REG_DROP_DUPLICATE,
    REG_DROP_WINDOW,
    REG_DROP_MALFORMED,
    REG_DROP_INVALID,
    REG_CELLS_LOST,
    REG_RECORDS,
    REG_CONFIG_CELLS,
    REG_RELAY_CELLS
  };

  localparam logic [1:0] ACCESS_NONE = 2'd0;
  localparam logic [1:0] ACCESS_SCHEDULE = 2'd1;
  localparam logic [1:0] ACCESS_FLOW = 2'd2;

  // Status, relay count and response flags move only while initializing,
  // with a data cell in W or around a response. Both walks end once per
  // reset, so init_done stays set.
  logic relay_q;
  logic flag_enable;

  assign flag_enable = ~init_done | arr_valid | relay_q | resp_valid | resp_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (flag_enable) begin
      init_done <= flow_init_done & sched_init_done;
    end
  end

  // address decode in W
  logic [COUNTERS-1:0] counter_hit;
  logic is_id;
  logic is_margin;
  logic is_status;
  logic is_counter;
  logic is_schedule;
  logic is_flow;
  logic is_tracker;
  logic is_read_only;
  logic is_mapped;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter_hit
    assign counter_hit[index] = (cfg_addr == COUNTER_ADDR[index]);
  end

  assign is_id = (cfg_addr == REG_ID);
  assign is_margin = (cfg_addr == REG_MARGIN);
  assign is_status = (cfg_addr == REG_STATUS);
  assign is_counter = |counter_hit;
  assign is_schedule = (cfg_addr[15:8] == SCHEDULE_BASE[15:8]);
  assign is_flow = (cfg_addr[15:10] == FLOW_BASE[15:10]);
  assign is_tracker = (cfg_addr[15:6] == TRACKER_BASE[15:6]) & (32'(cfg_addr[5:0]) < NUM_SOURCES);
  assign is_read_only = is_id | is_status;
  assign is_mapped = is_id | is_margin | is_status | is_counter | is_schedule | is_flow | is_tracker;

  // counters
  // A clear and a count in the same cycle leave the counter at 0.
  logic [31:0] counter_q [COUNTERS];
  logic [31:0] counter_step [COUNTERS];

  // Relay cells are counted from wr_en one cycle late, in step with the
  // registered stat_accept of the tracker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_q <= 1'b0;
    end else if (flag_enable) begin
      relay_q <= wr_en & hdr_path;
    end
  end

  assign counter_step[0] = {31'd0, stat_accept};
  assign counter_step[1] = {31'd0, stat_cells_out};
  assign counter_step[2] = {31'd0, stat_duplicate};
  assign counter_step[3] = {31'd0, stat_window};
  assign counter_step[4] = {31'd0, stat_malformed};
  assign counter_step[5] = {31'd0, stat_invalid};
  assign counter_step[6] = stat_lost ? {15'd0, stat_lost_count} : 32'd0;
  assign counter_step[7] = {31'd0, stat_record};
  assign counter_step[8] = {31'd0, cfg_valid};
  assign counter_step[9] = {31'd0, relay_q};

  logic counter_clear_any;

  assign counter_clear_any = cfg_valid & cfg_write & is_counter;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic clear;
    logic count;

    assign clear = counter_clear_any & counter_hit[index];
    assign count = (counter_step[index] != 32'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_q[index] <= 32'd0;
      end else if (clear) begin
        counter_q[index] <= 32'd0;
      end else if (count) begin
        counter_q[index] <= counter_q[index] + counter_step[index];
      end
    end
  end

  // margin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      margin <= MARGIN_RESET;
    end else if (cfg_valid & cfg_write & is_margin) begin
      margin <= cfg_wdata[7:0];
    end
  end

  // read data in W
  logic [31:0] read_value;
  logic [31:0] status_value;

  assign status_value = {29'd0, hole_any, ts_alive, init_done};

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = {ID_CODE, 8'(NUM_SOURCES)};
    end
    if (is_margin) begin
      read_value = {24'd0, margin};
    end
    if (is_status) begin
      read_value = status_value;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_hit[index]) begin
        read_value = counter_q[index];
      end
    end
    if (is_tracker) begin
      read_value = trk_cfg_rdata;
    end
  end

  // response queue
  logic [RESP_DEPTH-1:0]       entry_valid_q;
  logic [RESP_DEPTH-1:0]       entry_done_q;
  logic [RESP_DEPTH-1:0][1:0]  entry_access_q;
  logic [RESP_DEPTH-1:0]       entry_write_q;
  logic [RESP_DEPTH-1:0]       entry_error_q;
  logic [RESP_DEPTH-1:0][7:0]  entry_tag_q;
  logic [RESP_DEPTH-1:0][15:0] entry_addr_q;
  logic [RESP_DEPTH-1:0][31:0] entry_data_q;
  logic [PTR_BITS-1:0]         head_q;
  logic [PTR_BITS-1:0]         tail_q;

  logic        new_error;
  logic [1:0]  new_access;
  logic [31:0] new_data;

  assign new_error = ~is_mapped | (cfg_write & is_read_only);
  assign new_access = new_error ? ACCESS_NONE : is_schedule ? ACCESS_SCHEDULE : is_flow ? ACCESS_FLOW : ACCESS_NONE;
  assign new_data = new_error ? 32'd0 : cfg_write ? cfg_wdata : read_value;

  // head entry and its flow-table access
  logic        head_valid;
  logic        head_done;
  logic [1:0]  head_access;
  logic [15:0] head_addr;
  logic [31:0] head_data;
  logic        flow_ack;

  assign head_valid = entry_valid_q[head_q];
  assign head_done = entry_done_q[head_q];
  assign head_access = entry_access_q[head_q];
  assign head_addr = entry_addr_q[head_q];
  assign head_data = entry_data_q[head_q];

  assign egress_hold = head_valid & ~head_done;
  assign flow_cfg_req = egress_hold & (head_access == ACCESS_FLOW) & egress_held;
  assign flow_cfg_write = entry_write_q[head_q];
  assign flow_cfg_flow = head_addr[9:1];
  assign flow_cfg_half = head_addr[0];
  assign flow_ack = flow_cfg_req & flow_cfg_ack;

  // schedule access pointer
  // It walks the entries in input order, one per cycle, and stops at a
  // schedule access until the timer serves it. Requests come at most one per
  // cycle, so it reaches each entry in the cycle after its W cycle.
  logic [PTR_BITS-1:0] sched_q;
  logic                sched_valid;
  logic                sched_pending;
  logic                sched_done;

  assign sched_valid = entry_valid_q[sched_q];
  assign sched_pending = sched_valid & ~entry_done_q[sched_q] & (entry_access_q[sched_q] == ACCESS_SCHEDULE);
  assign sched_req = sched_pending;
  assign sched_write = entry_write_q[sched_q];
  assign sched_addr = entry_addr_q[sched_q][7:0];
  assign sched_wdata = entry_data_q[sched_q];
  assign sched_done = sched_pending & sched_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      sched_q <= '0;
    end else begin
      if (cfg_valid) begin
        tail_q <= tail_q + 1'b1;
      end
      if (resp_take) begin
        head_q <= head_q + 1'b1;
      end
      if (sched_valid & (~sched_pending | sched_ack)) begin
        sched_q <= sched_q + 1'b1;
      end
    end
  end

  for (genvar index = 0; index < RESP_DEPTH; index++) begin : g_entry
    logic allocate;
    logic sched_complete;
    logic flow_complete;
    logic complete;
    logic release_entry;

    assign allocate = cfg_valid & (tail_q == PTR_BITS'(index));
    assign sched_complete = sched_done & (sched_q == PTR_BITS'(index));
    assign flow_complete = flow_ack & (head_q == PTR_BITS'(index));
    assign complete = sched_complete | flow_complete;
    assign release_entry = resp_take & (head_q == PTR_BITS'(index));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid_q[index] <= 1'b0;
        entry_done_q[index] <= 1'b0;
      end else if (allocate) begin
        entry_valid_q[index] <= 1'b1;
        entry_done_q[index] <= (new_access == ACCESS_NONE);
      end else if (release_entry) begin
        entry_valid_q[index] <= 1'b0;
      end else if (complete) begin
        entry_done_q[index] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        entry_access_q[index] <= new_access;
        entry_write_q[index] <= cfg_write;
        entry_error_q[index] <= new_error;
        entry_tag_q[index] <= cfg_tag;
        entry_addr_q[index] <= cfg_addr;
        entry_data_q[index] <= new_data;
      end else if (complete & ~entry_write_q[index]) begin
        entry_data_q[index] <= flow_complete ? flow_cfg_rdata : sched_rdata;
      end
    end
  end

  // response cell header
  assign resp_valid = head_valid & head_done;
  always_comb begin
    resp_data = 64'd0;
    resp_data[HDR_TYPE_LSB +: 4] = TYPE_CFG_RESPONSE;
    resp_data[CFG_ERROR] = entry_error_q[head_q];
    resp_data[CFG_TAG_LSB +: 8] = entry_tag_q[head_q];
    resp_data[CFG_ADDR_LSB +: 16] = head_addr;
    resp_data[CFG_DATA_LSB +: 32] = head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_free <= 1'b0;
    end else if (flag_enable) begin
      resp_free <= resp_take;
    end
  end

endmodule
