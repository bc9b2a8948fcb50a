// ----------------------------------------------------------------------
// pearlite_tb.sv    Self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module pearlite_tb;

  // ====================================================================
  // Sizes and file codes
  // ====================================================================

  localparam int RX_DEPTH    = 8192;
  localparam int INS_DEPTH   = 2048;
  localparam int TX_DEPTH    = 16384;
  localparam int DROP_DEPTH  = 4096;
  localparam int EVENT_DEPTH = 1024;
  localparam int PACKET_MAX  = 12800;
  localparam int BEAT_MAX    = 400;

  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam int EB   = 0;
  localparam int WB   = 1;

  localparam logic [7:0] OP_END     = 8'h00;
  localparam logic [7:0] RX_BEAT    = 8'h01;
  localparam logic [7:0] RX_BARRIER = 8'h02;
  localparam logic [7:0] RX_LOCAL   = 8'h03;
  localparam logic [7:0] INS_WAIT   = 8'h02;
  localparam logic [7:0] EXP_DESC   = 8'h01;

  localparam int EV_LINK        = 1;
  localparam int EV_CORE_RESET  = 2;
  localparam int EV_CTL_RESET   = 3;
  localparam int EV_WRITE       = 4;
  localparam int EV_DROP_GAP    = 5;
  localparam int EV_QUIET       = 6;
  localparam int EV_IDLE        = 7;
  localparam int EV_MEASURE     = 8;
  localparam int EV_READ        = 9;
  localparam int EV_DROP_RANDOM = 10;
  localparam int EV_RESET_DONE  = 11;
  localparam int EV_REGISTERS   = 12;
  localparam int EV_COUNT_READS = 13;
  localparam int EV_DROP_HOLD   = 14;
  localparam int EV_SEEN        = 15;
  localparam int EV_COUNT_MARK  = 16;
  localparam int EV_COUNT_DELTA = 17;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // window kinds
  localparam int WINDOW_LINK  = 1;
  localparam int WINDOW_RESET = 2;
  localparam int WINDOW_DROP  = 4;
  localparam int WINDOW_RATE  = 16;

  // a packet cut at the egress is judged this many cycles after the link falls
  localparam int LINK_LAG        = 4;
  localparam int CLOSING_LIMIT   = 24;
  localparam int SAFE_DROP_GAP   = 5;
  localparam int WATCHDOG_CYCLES = 60000;

  // latency budget, and the longest wait for a beat on the 5-in-8 pattern
  localparam int LATENCY_BUDGET = 19;
  localparam int PATTERN_WAIT   = 4;

  // A passing section that entered this many cycles before an insert header
  // was taken must leave ahead of the insert: its own direction's (gap rule)
  // or the other direction's wrapped onto the insert's port.
  localparam int GAP_MARGIN  = 16;
  localparam int WRAP_MARGIN = 40;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;

  logic         rx_valid [2];
  logic [255:0] rx_data [2];
  logic [31:0]  rx_keep [2];
  logic         rx_last [2];
  logic         link_up [2];
  wire          tx_valid [2];
  wire  [255:0] tx_data [2];
  wire  [31:0]  tx_keep [2];
  wire          tx_last [2];

  wire          drop_valid [2];
  logic         drop_ready [2];
  wire  [383:0] drop_data [2];
  wire  [31:0]  drop_tag [2];
  logic         ins_valid [2];
  wire          ins_ready [2];
  logic [383:0] ins_data [2];
  logic [31:0]  ins_tag [2];

  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic [2:0]   axil_awprot = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  wire          axil_bvalid;
  logic         axil_bready = 1'b0;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic [2:0]   axil_arprot = '0;
  wire          axil_rvalid;
  logic         axil_rready = 1'b0;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire  [15:0]  scan_out;

  // The ring and local inputs are planned at a rising edge by the drivers
  // and reach the pins at the falling edge. Resets, links and AXI4-Lite are
  // driven at falling edges by the sequencing processes. Nothing changes at
  // a rising edge, which would race with flops on gated or buffered clocks.
  logic         rx_valid_pin [2];
  logic [255:0] rx_data_pin [2];
  logic [31:0]  rx_keep_pin [2];
  logic         rx_last_pin [2];
  logic         drop_ready_pin [2];
  logic         ins_valid_pin [2];
  logic [383:0] ins_data_pin [2];
  logic [31:0]  ins_tag_pin [2];

  // A link change that a driver finds in its stream reaches the pin in the
  // slot of the beat that the driver sends in the same step.
  logic         link_planned [2] = '{1'b0, 1'b0};
  logic         link_plan [2];

  always @(negedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (link_planned[i]) begin
        link_up[i] = link_plan[i];
        link_planned[i] = 1'b0;
      end
      rx_valid_pin[i] <= rx_valid[i];
      rx_data_pin[i] <= rx_data[i];
      rx_keep_pin[i] <= rx_keep[i];
      rx_last_pin[i] <= rx_last[i];
      drop_ready_pin[i] <= drop_ready[i];
      ins_valid_pin[i] <= ins_valid[i];
      ins_data_pin[i] <= ins_data[i];
      ins_tag_pin[i] <= ins_tag[i];
    end
  end

  pearlite dut (
    .clk              (clk),
    .ctl_clk          (ctl_clk),
    .rst_n            (rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .ring_w_rx_tvalid (rx_valid_pin[WEST]),
    .ring_w_rx_tdata  (rx_data_pin[WEST]),
    .ring_w_rx_tkeep  (rx_keep_pin[WEST]),
    .ring_w_rx_tlast  (rx_last_pin[WEST]),
    .ring_w_tx_tvalid (tx_valid[WEST]),
    .ring_w_tx_tdata  (tx_data[WEST]),
    .ring_w_tx_tkeep  (tx_keep[WEST]),
    .ring_w_tx_tlast  (tx_last[WEST]),
    .ring_w_link_up   (link_up[WEST]),
    .ring_e_rx_tvalid (rx_valid_pin[EAST]),
    .ring_e_rx_tdata  (rx_data_pin[EAST]),
    .ring_e_rx_tkeep  (rx_keep_pin[EAST]),
    .ring_e_rx_tlast  (rx_last_pin[EAST]),
    .ring_e_tx_tvalid (tx_valid[EAST]),
    .ring_e_tx_tdata  (tx_data[EAST]),
    .ring_e_tx_tkeep  (tx_keep[EAST]),
    .ring_e_tx_tlast  (tx_last[EAST]),
    .ring_e_link_up   (link_up[EAST]),
    .drop_eb_valid    (drop_valid[EB]),
    .drop_eb_ready    (drop_ready_pin[EB]),
    .drop_eb_data     (drop_data[EB]),
    .drop_eb_tag      (drop_tag[EB]),
    .drop_wb_valid    (drop_valid[WB]),
    .drop_wb_ready    (drop_ready_pin[WB]),
    .drop_wb_data     (drop_data[WB]),
    .drop_wb_tag      (drop_tag[WB]),
    .ins_eb_valid     (ins_valid_pin[EB]),
    .ins_eb_ready     (ins_ready[EB]),
    .ins_eb_data      (ins_data_pin[EB]),
    .ins_eb_tag       (ins_tag_pin[EB]),
    .ins_wb_valid     (ins_valid_pin[WB]),
    .ins_wb_ready     (ins_ready[WB]),
    .ins_wb_data      (ins_data_pin[WB]),
    .ins_wb_tag       (ins_tag_pin[WB]),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_awprot      (axil_awprot),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_arprot      (axil_arprot),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  real period_ns = 0.741;
  longint cycle = 0;

  // Both clocks change in one process, so ctl_clk rises in the same time
  // step as clk. ctl_clk moves first, so a process woken by clk finds the
  // ctl_clk edge of that step already past in every simulator.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      ctl_clk = ~ctl_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ====================================================================
  // Cases
  // ====================================================================

  logic [327:0] rx_memory_west [RX_DEPTH];
  logic [327:0] rx_memory_east [RX_DEPTH];
  logic [455:0] ins_memory_eb [INS_DEPTH];
  logic [455:0] ins_memory_wb [INS_DEPTH];
  logic [127:0] event_memory [EVENT_DEPTH];
  logic [287:0] tx_memory [TX_DEPTH];
  logic [447:0] drop_memory [DROP_DEPTH];
  logic [31:0]  counter_memory [13];

  logic  verbose = 1'b0;
  string test_name = "workload";
  string case_name = "workload";
  int    seed = 1;

  int tx_descriptor [int];
  int drop_descriptor [int];
  int rx_first_entry [int];

  function automatic logic [327:0] rx_entry(int port, int index);
    return (port == WEST) ? rx_memory_west[index] : rx_memory_east[index];
  endfunction

  function automatic logic [455:0] ins_entry(int direction, int index);
    return (direction == EB) ? ins_memory_eb[index] : ins_memory_wb[index];
  endfunction

  function automatic int header_key(logic [127:0] header);
    return {header[103:96], header[111:104], header[119:112], header[127:120]};
  endfunction

  function automatic int key_direction(int key);
    int source = key >>> 24;
    return (source == 0 || source == 2) ? EB : WB;
  endfunction

  function automatic int own_port(int direction);
    return (direction == EB) ? EAST : WEST;
  endfunction

  task automatic load_cases();
    string prefix;
    int index;
    prefix = {"tests/cases/", case_name};
    for (int i = 0; i < RX_DEPTH; i++) begin
      rx_memory_west[i] = '0;
      rx_memory_east[i] = '0;
    end
    for (int i = 0; i < INS_DEPTH; i++) begin
      ins_memory_eb[i] = '0;
      ins_memory_wb[i] = '0;
    end
    for (int i = 0; i < EVENT_DEPTH; i++) event_memory[i] = {8'hFF, 120'h0};
    for (int i = 0; i < TX_DEPTH; i++) tx_memory[i] = '0;
    for (int i = 0; i < DROP_DEPTH; i++) drop_memory[i] = '0;
    for (int i = 0; i < 13; i++) counter_memory[i] = 32'hFFFF_FFFF;
    $readmemh({prefix, "_rx_w.hex"}, rx_memory_west);
    $readmemh({prefix, "_rx_e.hex"}, rx_memory_east);
    $readmemh({prefix, "_ins_eb.hex"}, ins_memory_eb);
    $readmemh({prefix, "_ins_wb.hex"}, ins_memory_wb);
    $readmemh({prefix, "_ev.hex"}, event_memory);
    $readmemh({prefix, "_tx.hex"}, tx_memory);
    $readmemh({prefix, "_drop.hex"}, drop_memory);
    $readmemh({prefix, "_cnt.hex"}, counter_memory);

    // index packets and expected sections by source and sequence number
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < RX_DEPTH; i++) begin
        logic [327:0] entry;
        entry = rx_entry(port, i);
        if (entry[327:320] == OP_END) break;
        if (entry[327:320] == RX_BEAT && entry[305] && entry[287:256] != 0) begin
          rx_first_entry[header_key(entry[127:0])] = i;
        end
      end
    end
    index = 0;
    while (index < TX_DEPTH && tx_memory[index][287:280] == EXP_DESC) begin
      tx_descriptor[int'(tx_memory[index][31:0])] = index;
      index += 1 + int'(tx_memory[index][127:112]) + int'(tx_memory[index][143:128]);
    end
    index = 0;
    while (index < DROP_DEPTH && drop_memory[index][447:440] == EXP_DESC) begin
      drop_descriptor[int'(drop_memory[index][31:0])] = index;
      index += 1 + int'(drop_memory[index][63:48]);
    end
    if (rx_memory_west[0] === 'x || counter_memory[12] === 32'hFFFF_FFFF) begin
      fail_now($sformatf("cases for %s are missing", case_name));
    end
  endtask

  // ====================================================================
  // Errors
  // ====================================================================

  int error_count = 0;

  task automatic mismatch(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("MISMATCH cycle %0d (%0t): %s", cycle, $time, text);
    end
  endtask

  task automatic fail_now(string text);
    mismatch(text);
    $display("BENCH FAIL");
    $error("%0d mismatches, the first is printed above", error_count);
    $finish;
  endtask

  // ====================================================================
  // Shared state
  // ====================================================================

  logic started = 1'b0;
  int   barrier_done = 0;
  int   rx_arrived [2];
  logic rx_finished [2];
  logic ins_finished [2];
  logic ins_parked [2];
  logic executor_finished = 1'b0;
  longint reset_release_cycle = 0;
  longint clear_cycle = 0;

  // disruption windows, in cycles
  longint window_start [$];
  longint window_end [$];
  int     window_kind [$];

  task automatic add_window(longint first, longint last, int kind);
    window_start.push_back(first);
    window_end.push_back(last);
    window_kind.push_back(kind);
  endtask

  // section times at the ports, for windows and latency
  longint life_start [int];
  longint life_end [int];
  longint rx_beat_time [longint];
  longint insert_taken [int];
  longint tx_begin [int];
  int     tx_port_of [int];
  longint header_time [2][$];

  // Returns the kinds of windows that meet a section's life, widened by the
  // time it may spend queued behind other traffic.
  function automatic int window_hits(int key, int kinds);
    longint first;
    longint last;
    int hits = 0;
    if (!life_start.exists(key)) return 0;
    first = life_start[key] - 8;
    last = life_end.exists(key) ? life_end[key] : life_start[key];
    last = last + 96 + 2 * (last - first);
    foreach (window_start[i]) begin
      if ((window_kind[i] & kinds) != 0 && window_start[i] - 2 <= last
          && window_end[i] + 48 >= first) begin
        hits |= window_kind[i];
      end
    end
    return hits;
  endfunction

  // simple generator, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ====================================================================
  // Ring, insert and drop drivers
  // ====================================================================

  int           rx_index [2];
  int           rx_gap [2];
  logic [6:0]   rx_history [2];
  int           rx_key [2];
  int           rx_beat [2];
  int           rx_held [2];
  int           ins_index [2];
  int           ins_gap [2];
  logic         ins_presenting [2];
  int           ins_key [2];
  int           drop_gap_left [2];
  int           drop_cooldown [2];
  int           drop_gap_serial [2];
  int           drop_gap_taken [2];
  int           drop_gap_length [2];
  int           drop_random_percent [2];
  int           drop_random_longest [2];

  task automatic start_drop_gap(int direction, int length);
    drop_gap_left[direction] = length;
    if (length > SAFE_DROP_GAP) begin
      add_window(cycle, cycle + length, WINDOW_DROP << direction);
    end
  endtask

  task automatic rx_step(int port);
    logic [327:0] entry;
    logic         sent;
    int           guard;
    sent = 1'b0;
    guard = 0;
    rx_valid[port] <= 1'b0;
    while (!rx_finished[port] && guard < 64) begin
      guard++;
      entry = rx_entry(port, rx_index[port]);
      if (entry[327:320] == OP_END) begin
        rx_finished[port] <= 1'b1;
        rx_arrived[port] <= 32'h4000_0000;
        break;
      end else if (entry[327:320] == RX_LOCAL) begin
        if (entry[319:288] == EV_DROP_GAP) start_drop_gap(int'(entry[31:0]), int'(entry[63:32]));

        // a hold from an empty FIFO has an exact outcome, so it opens no window
        if (entry[319:288] == EV_DROP_HOLD) drop_gap_left[int'(entry[31:0])] = int'(entry[63:32]);
        if (entry[319:288] == EV_LINK) begin
          link_plan[int'(entry[31:0])] = entry[32];
          link_planned[int'(entry[31:0])] = 1'b1;
          add_window(cycle, cycle + 1, WINDOW_LINK);
        end
        rx_index[port]++;
      end else if (entry[327:320] == RX_BARRIER) begin
        rx_arrived[port] <= int'(entry[319:288]) + 1;
        if (barrier_done > int'(entry[319:288])) begin
          rx_index[port]++;
        end else begin
          break;
        end
      end else begin
        if (rx_gap[port] < 0) rx_gap[port] = int'(entry[303:288]);
        if (rx_gap[port] > 0) begin
          rx_gap[port]--;
          break;
        end
        if (!entry[306] && $countones(rx_history[port]) >= 5) begin
          rx_held[port]++;
          break;
        end
        if (entry[306]) add_window(cycle, cycle + 1, WINDOW_RATE);
        rx_valid[port] <= 1'b1;
        rx_data[port] <= entry[255:0];
        rx_keep[port] <= entry[287:256];
        rx_last[port] <= entry[304];
        sent = 1'b1;
        if (entry[305]) begin
          rx_key[port] = (entry[287:256] == 0) ? 0 : header_key(entry[127:0]);
          rx_beat[port] = 0;
          if (rx_key[port] != 0) begin
            life_start[rx_key[port]] = cycle + 1;
            if (entry[63:56] != 0 && link_up[port]) header_time[port].push_back(cycle + 1);
          end
        end else begin
          rx_beat[port]++;
        end
        if (rx_key[port] != 0) begin
          life_end[rx_key[port]] = cycle + 1;
          rx_beat_time[{rx_key[port], 10'(rx_beat[port])}] = cycle + 1;
        end
        rx_gap[port] = -1;
        rx_index[port]++;
        break;
      end
    end
    rx_history[port] = {rx_history[port][5:0], sent};
  endtask

  task automatic ins_step(int direction);
    logic [455:0] entry;
    logic         ready;
    ready = (direction == EB) ? ins_ready[EB] : ins_ready[WB];
    if (ins_presenting[direction] && ready === 1'b1) begin
      entry = ins_entry(direction, ins_index[direction]);
      if (entry[415]) begin
        ins_key[direction] = header_key(entry[127:0]);
        insert_taken[ins_key[direction]] = cycle;
      end
      if (!life_start.exists(ins_key[direction])) life_start[ins_key[direction]] = cycle;
      life_end[ins_key[direction]] = cycle;
      ins_presenting[direction] = 1'b0;
      ins_valid[direction] <= 1'b0;
      ins_index[direction]++;
    end
    if (!ins_presenting[direction]) begin
      ins_parked[direction] <= 1'b0;
      for (int guard = 0; guard < 8; guard++) begin
        entry = ins_entry(direction, ins_index[direction]);
        if (entry[455:448] == OP_END) begin
          ins_finished[direction] <= 1'b1;
          ins_parked[direction] <= 1'b1;
          break;
        end else if (entry[455:448] == INS_WAIT) begin
          if (barrier_done >= int'(entry[447:416])) begin
            ins_index[direction]++;
          end else begin
            ins_parked[direction] <= 1'b1;
            break;
          end
        end else begin
          if (ins_gap[direction] < 0) ins_gap[direction] = int'(entry[431:416]);
          if (ins_gap[direction] > 0) begin
            ins_gap[direction]--;
            break;
          end
          ins_gap[direction] = -1;
          ins_presenting[direction] = 1'b1;
          ins_valid[direction] <= 1'b1;
          ins_data[direction] <= entry[383:0];
          ins_tag[direction] <= entry[415:384];
          break;
        end
      end
    end
  endtask

  task automatic drop_ready_step(int direction);
    if (drop_gap_serial[direction] != drop_gap_taken[direction]) begin
      drop_gap_taken[direction] = drop_gap_serial[direction];
      start_drop_gap(direction, drop_gap_length[direction]);
    end
    if (drop_gap_left[direction] > 0) begin
      drop_ready[direction] <= 1'b0;
      drop_gap_left[direction]--;
    end else if (drop_random_percent[direction] > 0 && drop_cooldown[direction] == 0
                 && (next_random() % 100) < drop_random_percent[direction]) begin
      drop_gap_left[direction] = int'(next_random() % drop_random_longest[direction]);
      drop_cooldown[direction] = 64 + drop_gap_left[direction];
      drop_ready[direction] <= 1'b0;
    end else begin
      drop_ready[direction] <= 1'b1;
      if (drop_cooldown[direction] > 0) drop_cooldown[direction]--;
    end
  endtask

  always @(posedge clk) begin
    if (started) begin
      for (int port = 0; port < 2; port++) rx_step(port);
      for (int direction = 0; direction < 2; direction++) ins_step(direction);
      for (int direction = 0; direction < 2; direction++) drop_ready_step(direction);
    end
  end

  // ====================================================================
  // AXI4-Lite master
  // ====================================================================

  // Handshakes are taken from the pins at each ctl_clk edge, and the
  // sequencing processes act on them at the falling clk edge that follows.
  int          ctl_edges = 0;
  longint      ctl_edge_cycle = 0;
  logic        aw_taken = 1'b0;
  logic        w_taken = 1'b0;
  logic        b_taken = 1'b0;
  logic        ar_taken = 1'b0;
  logic        r_taken = 1'b0;
  logic [1:0]  b_response = '0;
  logic [31:0] r_data = '0;
  logic [1:0]  r_response = '0;
  logic        ready_seen [3];

  always @(posedge ctl_clk) begin
    ctl_edges <= ctl_edges + 1;
    ctl_edge_cycle <= cycle;
    aw_taken <= axil_awvalid && axil_awready === 1'b1;
    w_taken <= axil_wvalid && axil_wready === 1'b1;
    b_taken <= axil_bready && axil_bvalid === 1'b1;
    ar_taken <= axil_arvalid && axil_arready === 1'b1;
    r_taken <= axil_rready && axil_rvalid === 1'b1;
    b_response <= axil_bresp;
    r_data <= axil_rdata;
    r_response <= axil_rresp;
    ready_seen[0] <= axil_awready;
    ready_seen[1] <= axil_wready;
    ready_seen[2] <= axil_arready;
  end

  // Returns at the falling clk edge after the next ctl_clk edge.
  task automatic ctl_step();
    int start;
    start = ctl_edges;
    do @(negedge clk); while (ctl_edges == start);
  endtask

  logic   write_lock = 1'b0;
  logic   read_lock = 1'b0;
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, output logic [1:0] response,
                           input int order = 0, input int response_delay = 0);
    logic address_done;
    logic data_done;
    int   delay;
    int   guard;
    while (write_lock) ctl_step();
    write_lock = 1'b1;
    ctl_step();
    axil_awaddr = address;
    axil_awprot = 3'(next_random());
    axil_wdata = data;
    axil_wstrb = strobes;
    axil_awvalid = (order != 2);
    axil_wvalid = (order != 1);
    address_done = 1'b0;
    data_done = 1'b0;
    delay = 3;
    guard = 0;
    while (!(address_done && data_done)) begin
      ctl_step();
      if (axil_awvalid && aw_taken) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
        write_accept_cycle = ctl_edge_cycle;
      end
      if (axil_wvalid && w_taken) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
        write_accept_cycle = ctl_edge_cycle;
      end
      if (delay > 0) delay--;
      if (order == 1 && delay == 0 && !axil_wvalid && !data_done) axil_wvalid = 1'b1;
      if (order == 2 && delay == 0 && !axil_awvalid && !address_done) axil_awvalid = 1'b1;
      if (++guard > 200) fail_now($sformatf("write to 0x%03x never accepted", address));
    end
    repeat (response_delay) ctl_step();
    axil_bready = 1'b1;
    guard = 0;
    forever begin
      ctl_step();
      if (b_taken) begin
        response = b_response;
        axil_bready = 1'b0;
        break;
      end
      if (++guard > 200) fail_now($sformatf("write to 0x%03x never answered", address));
    end
    write_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int guard;
    while (read_lock) ctl_step();
    read_lock = 1'b1;
    ctl_step();
    axil_araddr = address;
    axil_arprot = 3'(next_random());
    axil_arvalid = 1'b1;
    guard = 0;
    forever begin
      ctl_step();
      if (ar_taken) begin
        read_accept_cycle = ctl_edge_cycle;
        axil_arvalid = 1'b0;
        break;
      end
      if (++guard > 200) fail_now($sformatf("read of 0x%03x never accepted", address));
    end
    axil_rready = 1'b1;
    guard = 0;
    forever begin
      ctl_step();
      if (r_taken) begin
        data = r_data;
        response = r_response;
        axil_rready = 1'b0;
        break;
      end
      if (++guard > 200) fail_now($sformatf("read of 0x%03x never answered", address));
    end
    read_lock = 1'b0;
  endtask

  task automatic check_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                             logic [1:0] expected, int order = 0);
    logic [1:0] response;
    axi_write(address, data, strobes, response, order);
    if (response !== expected) begin
      mismatch($sformatf("port axil write 0x%03x data 0x%08x strobes %b: expected response %b, got %b",
                         address, data, strobes, expected, response));
    end
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected,
                            logic [1:0] expected_response = OKAY,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (verbose) $display("read 0x%03x accepted at cycle %0d: 0x%08x", address, read_accept_cycle, data);
    if (response !== expected_response || (data & mask) !== (expected & mask)) begin
      mismatch($sformatf("port axil read 0x%03x: expected 0x%08x (mask 0x%08x) response %b, got 0x%08x response %b",
                         address, expected, mask, expected_response, data, response));
    end
  endtask

  // ====================================================================
  // Barrier events
  // ====================================================================

  logic       measuring = 1'b0;
  longint     measure_start = 0;
  longint     measure_stop = 0;
  longint     measure_bytes [2];
  int         count_reads_running = 0;

  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    reset_release_cycle = cycle + length;
    clear_cycle = cycle + 1;
    add_window(cycle, cycle + length + 2, WINDOW_RESET);
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ctl_reset_sequence(int length);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    logic        address_done;
    logic        data_done;
    logic        read_done;
    int          guard;

    // start a write that the reset abandons
    while (write_lock || read_lock) ctl_step();
    write_lock = 1'b1;
    read_lock = 1'b1;
    ctl_step();
    axil_wvalid = 1'b1;
    axil_wdata = 32'h0000_0C0C;
    axil_wstrb = 4'hF;
    ctl_step();
    ctl_rst_n = 1'b0;
    axil_wvalid = 1'b0;
    clear_cycle = cycle + 1;
    add_window(cycle, cycle + 2 * length + 4, WINDOW_RESET);
    ctl_step();
    repeat (length - 1) begin
      ctl_step();
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0
          || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) begin
        mismatch("port axil: a ready or valid is not low during the control reset");
      end
    end
    ctl_rst_n = 1'b1;

    // an access in the first cycle after the reset
    ctl_step();
    axil_araddr = 12'h004;
    axil_arvalid = 1'b1;
    axil_awaddr = 12'h27C;
    axil_wdata = 32'h0005_0003;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    ctl_step();
    if (!(ar_taken && aw_taken && w_taken)) begin
      mismatch($sformatf("port axil: requests in the first cycle after the control reset not taken in that cycle (ready %b%b%b)",
                         ready_seen[0], ready_seen[1], ready_seen[2]));
    end
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    guard = 0;
    forever begin
      if (axil_arvalid && ar_taken) begin
        axil_arvalid = 1'b0;
        read_done = 1'b1;
      end
      if (axil_awvalid && aw_taken) begin
        axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (axil_wvalid && w_taken) begin
        axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done && read_done) break;
      ctl_step();
      if (++guard > 100) fail_now("requests after the control reset never accepted");
    end
    axil_rready = 1'b1;
    axil_bready = 1'b1;
    read_done = 1'b0;
    data_done = 1'b0;
    guard = 0;
    while (!(read_done && data_done)) begin
      ctl_step();
      if (axil_rready && r_taken) begin
        read_data = r_data;
        read_response = r_response;
        axil_rready = 1'b0;
        read_done = 1'b1;
      end
      if (axil_bready && b_taken) begin
        write_response = b_response;
        axil_bready = 1'b0;
        data_done = 1'b1;
      end
      if (++guard > 100) fail_now("responses after the control reset never came");
    end
    write_lock = 1'b0;
    read_lock = 1'b0;
    if (read_response !== OKAY || read_data !== 32'h0000_0808) begin
      mismatch($sformatf("port axil: WIDTH after the control reset: expected 0x00000808, got 0x%08x response %b",
                         read_data, read_response));
    end
    if (write_response !== OKAY) begin
      mismatch($sformatf("port axil: write in the first cycle after the control reset: response %b",
                         write_response));
    end
    check_read(12'h27C, 32'h0005_0003);
    check_write(12'h27C, 32'h0, 4'hF, OKAY);
  endtask

  task automatic count_reads();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] last [2];
    int          low;
    int          high;
    last[0] = 0;
    last[1] = 0;
    count_reads_running = 1;
    while (!(rx_finished[0] && rx_finished[1])) begin
      for (int direction = 0; direction < 2; direction++) begin
        axi_read(direction == EB ? 12'h040 : 12'h060, data, response);
        low = 0;
        high = 0;
        for (int i = 0; i < header_time[direction].size(); i++) begin
          if (header_time[direction][i] <= read_accept_cycle - 24) low++;
          if (header_time[direction][i] <= read_accept_cycle) high++;
        end
        if (response !== OKAY || data < last[direction] || int'(data) < low
            || int'(data) > high) begin
          mismatch($sformatf("port axil: %s RX_SECTIONS read while counting gave %0d, expected %0d to %0d and not below %0d",
                             direction == EB ? "EB" : "WB", data, low, high, last[direction]));
        end
        last[direction] = data;
      end
    end
    count_reads_running = 0;
  endtask

  task automatic wait_quiet(int length);
    int idle;
    idle = 0;
    while (idle < length) begin
      @(negedge clk);
      if (tx_valid[0] === 1'b0 && tx_valid[1] === 1'b0 && drop_valid[0] === 1'b0
          && drop_valid[1] === 1'b0 && ins_parked[0] && ins_parked[1]
          && !ins_presenting[0] && !ins_presenting[1]) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
  endtask

  logic [31:0] count_mark [12];

  task automatic run_event(logic [127:0] event_word, int barrier);
    logic [31:0] data;
    logic [1:0]  response;
    int kind;
    int a;
    int b;
    int c;
    kind = int'(event_word[127:96]);
    a = int'(event_word[95:64]);
    b = int'(event_word[63:32]);
    c = int'(event_word[31:0]);
    case (kind)
      EV_LINK: begin
        link_up[a] = b[0];
        add_window(cycle, cycle + 1, WINDOW_LINK);
      end
      EV_CORE_RESET: begin
        fork
          core_reset_pulse(a);
        join_none
      end
      EV_CTL_RESET: begin
        fork
          ctl_reset_sequence(a);
        join_none
      end
      EV_WRITE: check_write(12'(a), 32'(b), 4'(c), 2'(c >> 8));
      EV_DROP_GAP: begin
        drop_gap_length[a] = b;
        drop_gap_serial[a] = drop_gap_serial[a] + 1;
      end
      EV_QUIET: wait_quiet(a);
      EV_IDLE: repeat (a) @(negedge clk);
      EV_MEASURE: begin
        measuring = a[0];
        if (a[0]) measure_start = cycle + 1;
        else measure_stop = cycle + 1;
      end
      EV_READ: check_read(12'(a), 32'(b), OKAY, 32'(c));
      EV_COUNT_MARK: begin
        for (int i = 0; i < 12; i++) begin
          axi_read(12'h040 + 12'(32 * (i / 6) + 4 * (i % 6)), count_mark[i], response);
        end
      end
      EV_COUNT_DELTA: begin
        axi_read(12'(a), data, response);
        data = data - count_mark[(a - 'h40) / 32 * 6 + (a % 32) / 4];
        if (response !== OKAY || data != 32'(b)) begin
          mismatch($sformatf("port axil read 0x%03x: expected an increment of %0d since the mark, got %0d (response %b)",
                             a, b, data, response));
        end
      end
      EV_SEEN: check_sent(a, barrier);
      EV_DROP_RANDOM: begin
        drop_random_percent[a] = b;
        drop_random_longest[a] = c;
      end
      EV_RESET_DONE: begin
        while (cycle < reset_release_cycle) @(negedge clk);
      end
      EV_REGISTERS: register_checks();
      EV_COUNT_READS: begin
        fork
          count_reads();
        join_none
      end
      default: fail_now($sformatf("unknown event %0d in barrier %0d", kind, barrier));
    endcase
  endtask

  // Barriers are judged and released at falling edges, between the rising
  // edges at which the drivers arrive and go on.
  initial begin : executor
    int pointer;
    int barrier;
    wait (started);
    pointer = 0;
    barrier = 0;
    while (event_memory[pointer][127:96] != 32'hFF) begin
      while (!(rx_arrived[0] > barrier && rx_arrived[1] > barrier)) @(negedge clk);
      while (event_memory[pointer][127:96] != 0) begin
        run_event(event_memory[pointer], barrier);
        pointer++;
      end
      pointer++;
      if (verbose) $display("barrier %0d done at cycle %0d", barrier, cycle);
      barrier_done = barrier + 1;
      barrier++;
      @(negedge clk);
    end
    executor_finished = 1'b1;
  end

  // ====================================================================
  // Register map checks
  // ====================================================================

  task automatic register_checks();
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    longint      read_cycle;
    longint      write_cycle;
    int          unlisted [$];

    // reset values
    check_read(12'h000, 32'h5052_4C31);
    check_read(12'h003, 32'h5052_4C31);
    check_read(12'h004, 32'h0000_0808);
    check_read(12'h008, 32'h0000_0003, OKAY, 32'h0000_001F);
    for (int i = 0; i < 6; i++) begin
      check_read(12'h040 + 12'(4 * i), 32'h0);
      check_read(12'h060 + 12'(4 * i), 32'h0);
    end
    for (int n = 0; n < 48; n++) begin
      check_read(12'h100 + 12'(8 * n), 32'h0);
      check_read(12'h104 + 12'(8 * n), 32'h0);
    end

    // WIDTH fields, strobes and refused values
    check_write(12'h004, 32'h0000_0C0A, 4'hF, OKAY);
    check_read(12'h004, 32'h0000_0C0A);
    check_write(12'h004, 32'h0000_000F, 4'b0001, OKAY, 1);
    check_read(12'h004, 32'h0000_0C0F);
    check_write(12'h004, 32'h0000_1000, 4'b0010, OKAY, 2);
    check_read(12'h004, 32'h0000_100F);
    check_write(12'h004, 32'h0000_0807, 4'hF, SLVERR);
    check_write(12'h004, 32'h0000_1108, 4'hF, SLVERR);
    check_write(12'h004, 32'h0000_0011, 4'b0001, SLVERR);
    check_write(12'h004, 32'h0000_001F, 4'b0001, SLVERR);
    check_write(12'h004, 32'h0000_0000, 4'b0010, SLVERR);
    check_read(12'h004, 32'h0000_100F);
    check_write(12'h004, 32'hABCD_E908, 4'hF, OKAY);
    check_read(12'h004, 32'h0000_0908);
    check_write(12'h004, 32'h0000_0808, 4'hF, OKAY);

    // read-only registers
    check_write(12'h000, 32'h1234_5678, 4'hF, SLVERR);
    check_write(12'h008, 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_write(12'h040, 32'h0000_0055, 4'hF, SLVERR);
    check_write(12'h074, 32'h0000_0055, 4'hF, SLVERR);
    check_read(12'h000, 32'h5052_4C31);
    check_read(12'h040, 32'h0);
    check_read(12'h074, 32'h0);

    // unlisted addresses, including those that share low bits with registers
    for (int address = 12'h00C; address < 12'h040; address += 4) unlisted.push_back(address);
    unlisted.push_back(12'h058);
    unlisted.push_back(12'h05C);
    for (int address = 12'h078; address < 12'h100; address += 4) unlisted.push_back(address);
    for (int address = 12'h280; address < 'h1000; address += 12'h44) unlisted.push_back(address);
    for (int address = 12'h404; address < 'h1000; address += 12'h400) unlisted.push_back(address);
    for (int address = 12'h410; address < 'h1000; address += 12'h200) unlisted.push_back(address);
    unlisted.push_back(12'hFFC);
    foreach (unlisted[i]) begin
      check_read(12'(unlisted[i]), 32'h0, DECERR);
      check_write(12'(unlisted[i]), 32'hFFFF_FFFF, 4'hF, DECERR);
    end
    check_read(12'h004, 32'h0000_0808);
    for (int n = 0; n < 48; n++) begin
      check_read(12'h100 + 12'(8 * n), 32'h0);
      check_read(12'h104 + 12'(8 * n), 32'h0);
    end

    // every rule register, its bits and its address
    for (int n = 0; n < 48; n++) begin
      check_write(12'h100 + 12'(8 * n), 32'hFFFF_FFFF, 4'hF, OKAY);
      check_read(12'h100 + 12'(8 * n), 32'h8000_7FFF);
      check_write(12'h104 + 12'(8 * n), 32'hFFFF_FFFF, 4'hF, OKAY);
      check_read(12'h104 + 12'(8 * n), 32'h03FF_03FF);
    end
    for (int n = 0; n < 48; n++) begin
      check_write(12'h100 + 12'(8 * n), {n[0], 16'h0, 15'(16'h1000 + 37 * n)}, 4'hF, OKAY);
      check_write(12'h104 + 12'(8 * n), {6'h0, 10'(7 * n + 1), 6'h0, 10'(3 * n)}, 4'hF, OKAY);
    end
    for (int n = 0; n < 48; n++) begin
      check_read(12'h100 + 12'(8 * n), {n[0], 16'h0, 15'(16'h1000 + 37 * n)});
      check_read(12'h104 + 12'(8 * n), {6'h0, 10'(7 * n + 1), 6'h0, 10'(3 * n)});
    end
    check_write(12'h108, 32'h8000_0000, 4'b1000, OKAY);
    check_read(12'h108, {1'b1, 16'h0, 15'h1025});
    check_write(12'h10C, 32'h0155_0000, 4'b0100, OKAY);
    check_read(12'h10C, 32'h0055_0003);
    check_write(12'h10C, 32'h0100_0000, 4'b1000, OKAY);
    check_read(12'h10C, 32'h0155_0003);
    for (int n = 0; n < 48; n++) begin
      check_write(12'h100 + 12'(8 * n), 32'h0, 4'hF, OKAY);
      check_write(12'h104 + 12'(8 * n), 32'h0, 4'hF, OKAY);
    end

    // a read and a write of one register started together
    for (int trial = 0; trial < 2; trial++) begin
      logic [11:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      address = (trial == 0) ? 12'h004 : 12'h1F0;
      old_value = (trial == 0) ? 32'h0000_0808 : 32'h0;
      new_value = (trial == 0) ? 32'h0000_0A0B : 32'h8000_1234;
      fork
        axi_write(address, new_value, 4'hF, response);
        axi_read(address, read_data, read_response);
      join
      write_cycle = write_accept_cycle;
      read_cycle = read_accept_cycle;
      $display("note: read and write of 0x%03x accepted at cycles %0d and %0d, read gave 0x%08x",
               address, read_cycle, write_cycle, read_data);
      if (response !== OKAY || read_response !== OKAY) begin
        mismatch("port axil: a read and a write of one register failed");
      end else if (read_cycle > write_cycle ? read_data !== new_value : read_data !== old_value) begin
        mismatch($sformatf("port axil: read of 0x%03x accepted at %0d with the write at %0d gave 0x%08x",
                           address, read_cycle, write_cycle, read_data));
      end
      check_read(address, new_value);
      check_write(address, old_value, 4'hF, OKAY);
    end

    // a read completes while a write response is held back
    fork
      begin
        axi_write(12'h1F4, 32'h0000_0102, 4'hF, response, 0, 12);
        if (response !== OKAY) mismatch("port axil: delayed write response");
      end
      begin
        repeat (4) ctl_step();
        check_read(12'h000, 32'h5052_4C31);
      end
    join
    check_read(12'h1F4, 32'h0000_0102);
    check_write(12'h1F4, 32'h0, 4'hF, OKAY);
  endtask

  // ====================================================================
  // Reset has acted
  // ====================================================================

  // Outputs are judged from the edge after the first one that samples a
  // reset low. A flop with a synchronous reset clears at that edge, so until
  // then an output still shows the start state, which is random at gate level.
  logic core_armed = 1'b0;
  logic ctl_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_armed <= 1'b1;
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_n === 1'b0) ctl_armed <= 1'b1;
  end

  // ====================================================================
  // Tx monitors
  // ====================================================================

  localparam int OUTCOME_COMPLETE = 1;
  localparam int OUTCOME_SHORT    = 2;
  localparam int OUTCOME_CUT      = 3;

  byte unsigned packet_bytes [2][PACKET_MAX];
  longint       packet_beat_time [2][BEAT_MAX];
  int           packet_length [2];
  int           packet_beats [2];
  logic         packet_open [2];
  longint       packet_start [2];
  logic [7:0]   tx_history [2];
  logic         link_seen [2];
  longint       link_down_edge [2];
  logic         expect_closing [2];
  logic         closing_grace [2];
  longint       expect_since [2];
  logic         reset_seen = 1'b0;

  int           seen_tx [int];
  int           seen_drop [int];
  int           last_tx_sequence [4][2];
  int           last_drop_sequence [2];
  longint       tx_start_cycle [2][$];
  int           tx_started [2];
  int           tx_uncertain [2];
  int           deviations [2];
  int           rate_deviations [2];
  int           alternate_drops [2];
  int           marker_ends [2];
  int           unnamed_cuts = 0;
  int           latency_max = 0;
  int           latency_boundary = 0;
  int           latency_by_width [int];
  longint       latency_at = 0;
  string        latency_where = "";

  function automatic string outcome_name(int outcome, int prbs);
    case (outcome)
      OUTCOME_COMPLETE: return "complete";
      OUTCOME_SHORT: return $sformatf("short after %0d PRBs", prbs);
      OUTCOME_CUT: return "cut";
      default: return "missing";
    endcase
  endfunction

  function automatic string key_name(int key);
    string sources [4];
    sources = '{"west rx", "east rx", "EB insert", "WB insert"};
    return $sformatf("%s #%0d", sources[(key >>> 24) & 3], key & 32'h00FF_FFFF);
  endfunction

  // Expected egress bytes of one variant, from the model's own beats or,
  // where the model found them equal, from the ingress packet.
  task automatic expected_packet(int descriptor, int slot, output byte unsigned bytes [$]);
    logic [287:0] word;
    int           length;
    int           width;
    int           first;
    int           index;
    int           key;
    logic [327:0] entry;
    word = tx_memory[descriptor];
    if (word[98]) slot = 0;
    length = int'(slot ? word[95:80] : word[79:64]);
    width = int'(slot ? word[60:56] : word[52:48]);
    key = int'(word[31:0]);
    bytes.delete();
    if (slot ? word[97] : word[96]) begin
      index = rx_first_entry[key];
      while (bytes.size() < length) begin
        entry = rx_entry(key_direction(key) == EB ? WEST : EAST, index);
        if (entry[327:320] == RX_BEAT) begin
          for (int b = 0; b < 32 && bytes.size() < length; b++) bytes.push_back(entry[8 * b +: 8]);
        end
        index++;
      end
      bytes[10] = {4'(width), 4'h1};
    end else begin
      first = descriptor + 1 + (slot ? int'(word[127:112]) : 0);
      for (int i = 0; i < length; i++) bytes.push_back(tx_memory[first + i / 32][8 * (i % 32) +: 8]);
    end
  endtask

  task automatic judge(int key, int direction, int outcome, int prbs, int nominal_outcome,
                       int nominal_prbs, int kinds, string place, logic exact = 1'b0);
    int hits;
    if (outcome == nominal_outcome && prbs == nominal_prbs) return;
    hits = exact ? 0 : window_hits(key, kinds);
    if (hits == 0) begin
      mismatch($sformatf("%s %s: expected %s, got %s", place, key_name(key),
                         outcome_name(nominal_outcome, nominal_prbs), outcome_name(outcome, prbs)));
    end else begin
      deviations[direction]++;
      if ((hits & WINDOW_RATE) != 0) rate_deviations[direction]++;
      $display("note: %s %s: %s where the model gives %s, inside a disruption window", place,
               key_name(key), outcome_name(outcome, prbs), outcome_name(nominal_outcome, nominal_prbs));
    end
  endtask

  task automatic evaluate_tx(int port, logic ended_by_last);
    byte unsigned expected [$];
    logic [287:0] word;
    int           key;
    int           direction;
    int           slot;
    int           length;
    int           full;
    int           width;
    int           outcome;
    int           prbs;
    int           nominal;
    int           nominal_outcome;
    int           nominal_prbs;
    int           number;
    int           compare;
    logic         on_pattern;
    string        place;
    place = $sformatf("port %s tx", port == WEST ? "west" : "east");
    packet_open[port] = 1'b0;
    length = packet_length[port];
    if (length < 16) begin
      if (!ended_by_last && window_near(packet_start[port], cycle)) begin
        unnamed_cuts++;
      end else begin
        mismatch($sformatf("%s: packet of %0d bytes without a whole header, started at cycle %0d",
                           place, length, packet_start[port]));
      end
      return;
    end
    key = {packet_bytes[port][12], packet_bytes[port][13], packet_bytes[port][14],
           packet_bytes[port][15]};
    if (!tx_descriptor.exists(key)) begin
      mismatch($sformatf("%s: packet with unknown header bytes 12-15 0x%08x, started at cycle %0d",
                         place, key, packet_start[port]));
      return;
    end
    word = tx_memory[tx_descriptor[key]];
    direction = key_direction(key);
    if (verbose) $display("%s %s: %0d bytes, cycles %0d to %0d", place, key_name(key), length,
                          packet_start[port], cycle);
    slot = (port == own_port(direction)) ? 0 : 1;
    tx_start_cycle[direction].push_back(packet_start[port]);
    if (!tx_begin.exists(key)) begin
      tx_begin[key] = packet_start[port];
      tx_port_of[key] = port;
    end
    if (seen_tx.exists(key)) begin
      mismatch($sformatf("%s %s: section sent a second time", place, key_name(key)));
      return;
    end
    if (slot == 1 && word[103:100] < 2) begin
      mismatch($sformatf("%s %s: section wrapped onto this port, which the model rules out",
                         place, key_name(key)));
      seen_tx[key] = OUTCOME_CUT;
      return;
    end
    expected_packet(tx_descriptor[key], slot, expected);
    width = int'((slot && !word[98]) ? word[60:56] : word[52:48]);
    full = 16 + int'(expected[7]) * (1 + 3 * width);
    compare = (length < expected.size()) ? length : expected.size();
    for (int i = 0; i < compare; i++) begin
      if (packet_bytes[port][i] != expected[i]) begin
        mismatch($sformatf("%s %s: byte %0d (beat %0d at cycle %0d) expected 0x%02x, got 0x%02x (W' = %0d)",
                           place, key_name(key), i, i / 32, packet_beat_time[port][i / 32],
                           expected[i], packet_bytes[port][i], width));
        break;
      end
    end
    prbs = 0;
    if (length > expected.size()) begin
      mismatch($sformatf("%s %s: packet of %0d bytes, the model gives %0d", place, key_name(key),
                         length, expected.size()));
      outcome = OUTCOME_CUT;
    end else if (ended_by_last && length == full) begin
      outcome = OUTCOME_COMPLETE;
    end else if (ended_by_last) begin
      outcome = OUTCOME_SHORT;
      prbs = (length - 16) / (1 + 3 * width);
      if ((length - 16) % (1 + 3 * width) != 0) begin
        mismatch($sformatf("%s %s: short packet of %0d bytes ends inside a PRB (W' = %0d)", place,
                           key_name(key), length, width));
      end
    end else begin
      outcome = OUTCOME_CUT;
    end
    if (outcome == OUTCOME_COMPLETE) prbs = int'(expected[7]);
    seen_tx[key] = outcome;

    number = key & 32'h00FF_FFFF;
    if (number <= last_tx_sequence[(key >>> 24) & 3][port]) begin
      mismatch($sformatf("%s %s: out of order, after #%0d", place, key_name(key),
                         last_tx_sequence[(key >>> 24) & 3][port]));
    end
    last_tx_sequence[(key >>> 24) & 3][port] = number;

    nominal = int'(word[35:32]);
    nominal_outcome = word[36] ? OUTCOME_SHORT : OUTCOME_COMPLETE;
    nominal_prbs = word[36] ? int'(word[47:40]) : int'(expected[7]);
    if (word[99]) begin
      nominal_outcome = OUTCOME_CUT;
      nominal_prbs = 0;
    end
    if (nominal == 0 || (nominal == 1) != (slot == 0)) begin
      nominal_outcome = 0;
      nominal_prbs = 0;
    end
    judge(key, direction, outcome, prbs, nominal_outcome, nominal_prbs,
          WINDOW_LINK | WINDOW_RESET | WINDOW_RATE, place, word[104]);

    if (outcome == OUTCOME_COMPLETE && slot == 0 && word[96]) begin

      // A packet whose ingress idles longer than the pattern allows is paced
      // upstream. Of its beats only those that end on a PRB boundary are held
      // to the budget, because such a beat waits for no later ingress beat.
      on_pattern = 1'b1;
      for (int b = 1; b < packet_beats[port]; b++) begin
        if (rx_beat_time.exists({key, 10'(b)}) && rx_beat_time.exists({key, 10'(b - 1)})
            && rx_beat_time[{key, 10'(b)}] - rx_beat_time[{key, 10'(b - 1)}] > PATTERN_WAIT) begin
          on_pattern = 1'b0;
        end
      end
      for (int b = 0; b < packet_beats[port]; b++) begin
        if (rx_beat_time.exists({key, 10'(b)})) begin
          int    latency;
          logic  boundary;
          logic  late;
          string kind;
          latency = int'(packet_beat_time[port][b] - rx_beat_time[{key, 10'(b)}]);
          boundary = b + 1 < packet_beats[port] && (32 * b + 16) % (1 + 3 * width) == 0;
          late = rx_beat_time.exists({key, 10'(b + 1)})
                 && rx_beat_time[{key, 10'(b + 1)}] - rx_beat_time[{key, 10'(b)}] > PATTERN_WAIT;
          kind = "";
          if (boundary) kind = ", ends on a PRB boundary";
          if (boundary && late && latency > latency_boundary) latency_boundary = latency;
          if (test_name == "latency" && (on_pattern || boundary) && latency > LATENCY_BUDGET) begin
            mismatch($sformatf("%s %s: beat %0d of %0d (W' = %0d%s) out %0d cycles after its ingress beat, over the budget of %0d",
                               place, key_name(key), b, packet_beats[port], width, kind, latency,
                               LATENCY_BUDGET));
          end
          if (!on_pattern) continue;
          if (!latency_by_width.exists(width) || latency > latency_by_width[width]) begin
            latency_by_width[width] = latency;
          end
          if (latency > latency_max) begin
            latency_max = latency;
            latency_at = packet_beat_time[port][b];
            latency_where = $sformatf("%s beat %0d of %0d (W' = %0d), in at cycle %0d", key_name(key),
                                      b, packet_beats[port], width, rx_beat_time[{key, 10'(b)}]);
          end
        end
      end
    end
  endtask

  task automatic check_sent(int key, int barrier);
    if (!seen_tx.exists(key) || seen_tx[key] != OUTCOME_COMPLETE) begin
      mismatch($sformatf("tx %s: not sent whole by barrier %0d", key_name(key), barrier));
    end
  endtask

  function automatic logic window_near(longint first, longint last);
    foreach (window_start[i]) begin
      if (window_start[i] - 8 <= last && window_end[i] + 64 >= first) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin : tx_monitor
    logic reset_before;
    reset_before = reset_seen;
    reset_seen <= rst_n;
    for (int port = 0; port < 2; port++) begin
      logic valid;
      int   count;
      if (!core_armed) continue;
      valid = tx_valid[port];
      tx_history[port] = {tx_history[port][6:0], tx_valid[port] === 1'b1};
      if (valid !== 1'b0 && valid !== 1'b1) begin
        mismatch($sformatf("port %s tx: tvalid is unknown", port == WEST ? "west" : "east"));
      end

      // core reset
      if (!reset_before) begin
        if (valid !== 1'b0) mismatch($sformatf("port %s tx: tvalid high during core reset",
                                               port == WEST ? "west" : "east"));
        if (packet_open[port]) evaluate_tx(port, 1'b0);
        valid = 1'b0;
        expect_closing[port] = 1'b0;
      end
      if (!reset_before && rst_n && link_up[port]) begin
        expect_closing[port] = 1'b1;
        expect_since[port] = cycle;
      end

      // link changes as the block samples them
      if (link_seen[port] && !link_up[port]) begin
        link_down_edge[port] = cycle;

        // A closing beat still due when the link falls may leave within the
        // pin registers' lag, as a data beat may.
        closing_grace[port] = expect_closing[port];
        expect_closing[port] = 1'b0;
      end
      if (!link_seen[port] && link_up[port]) begin
        link_down_edge[port] = -1;
        if (rst_n) begin
          expect_closing[port] = 1'b1;
          expect_since[port] = cycle;
        end
      end
      link_seen[port] = link_up[port];

      if (valid === 1'b1) begin
        if (link_down_edge[port] >= 0 && cycle > link_down_edge[port] + LINK_LAG) begin
          mismatch($sformatf("port %s tx: beat while the link is down", port == WEST ? "west" : "east"));
        end
        if ($countones(tx_history[port]) > 5) begin
          mismatch($sformatf("port %s tx: more than 5 beats in 8 cycles", port == WEST ? "west" : "east"));
        end
        if (expect_closing[port]) begin
          expect_closing[port] = 1'b0;
          if (tx_last[port] && tx_keep[port] == 0 && !packet_open[port]) begin
            if (tx_data[port] != 0) mismatch($sformatf("port %s tx: closing beat with data",
                                                       port == WEST ? "west" : "east"));
            valid = 1'b0;
          end else begin
            mismatch($sformatf("port %s tx: first beat after reset or link-up is not a closing beat",
                               port == WEST ? "west" : "east"));
          end
        end else if (!packet_open[port] && tx_last[port] && tx_keep[port] == 0) begin
          if (!closing_grace[port] || cycle > link_down_edge[port] + LINK_LAG) begin
            mismatch($sformatf("port %s tx: closing beat where none is due", port == WEST ? "west" : "east"));
          end
          closing_grace[port] = 1'b0;
          valid = 1'b0;
        end
      end

      if (valid === 1'b1) begin
        if (!packet_open[port]) begin
          packet_open[port] = 1'b1;
          packet_length[port] = 0;
          packet_beats[port] = 0;
          packet_start[port] = cycle;
        end
        if (!tx_last[port]) begin
          count = 32;
          if (tx_keep[port] != 32'hFFFF_FFFF) begin
            mismatch($sformatf("port %s tx: tkeep 0x%08x on a beat without tlast",
                               port == WEST ? "west" : "east", tx_keep[port]));
          end
        end else begin
          count = 0;
          while (count < 32 && tx_keep[port][count]) count++;
          if (tx_keep[port] != 32'((64'd1 << count) - 1)) begin
            mismatch($sformatf("port %s tx: tkeep 0x%08x is not contiguous from byte 0",
                               port == WEST ? "west" : "east", tx_keep[port]));
          end
        end
        if (packet_length[port] + count <= PACKET_MAX && packet_beats[port] < BEAT_MAX) begin
          for (int b = 0; b < count; b++) packet_bytes[port][packet_length[port] + b] = tx_data[port][8 * b +: 8];
          packet_length[port] += count;
          packet_beat_time[port][packet_beats[port]] = cycle;
          packet_beats[port]++;
        end else begin
          mismatch($sformatf("port %s tx: packet longer than any section", port == WEST ? "west" : "east"));
        end
        if (measuring) measure_bytes[port] += $countones(tx_keep[port]);
        if (tx_last[port]) evaluate_tx(port, 1'b1);
      end

      // packet cut by a falling link
      if (link_down_edge[port] >= 0 && cycle == link_down_edge[port] + LINK_LAG && packet_open[port]) begin
        evaluate_tx(port, 1'b0);
      end
      if (expect_closing[port] && cycle > expect_since[port] + CLOSING_LIMIT) begin
        mismatch($sformatf("port %s tx: no closing beat within %0d cycles of reset or link-up",
                           port == WEST ? "west" : "east", CLOSING_LIMIT));
        expect_closing[port] = 1'b0;
      end
    end
  end

  // ====================================================================
  // Drop and insert monitors
  // ====================================================================

  logic         drop_open [2];
  logic         drop_lost [2];
  int           drop_key [2];
  int           drop_records [2];
  logic         drop_pending [2];
  logic [383:0] drop_pending_data [2];
  logic [31:0]  drop_pending_tag [2];

  task automatic evaluate_drop(int direction, int outcome, int prbs);
    logic [447:0] word;
    int           key;
    int           records;
    int           nominal_outcome;
    int           nominal_prbs;
    key = drop_key[direction];
    drop_open[direction] = 1'b0;
    word = drop_memory[drop_descriptor[key]];
    records = int'(word[63:48]);
    nominal_outcome = word[32] ? OUTCOME_SHORT : OUTCOME_COMPLETE;
    nominal_prbs = records - 1 - int'(word[32]);
    seen_drop[key] = outcome;
    if (verbose) $display("drop %s %s: %s at cycle %0d", direction == EB ? "EB" : "WB", key_name(key),
                          outcome_name(outcome, prbs), cycle);
    if (outcome == OUTCOME_SHORT) marker_ends[direction]++;
    judge(key, direction, outcome, prbs, nominal_outcome, nominal_prbs,
          WINDOW_LINK | WINDOW_RESET | WINDOW_RATE | (WINDOW_DROP << direction),
          direction == EB ? "drop EB" : "drop WB");
  endtask

  task automatic drop_record(int direction, logic [383:0] data, logic [31:0] tag);
    logic [447:0] word;
    logic [447:0] expected;
    logic [31:0]  expected_tag;
    int           key;
    int           number;
    int           index;
    int           count;
    string        place;
    place = direction == EB ? "drop EB" : "drop WB";
    if (tag[31]) begin
      if (drop_open[direction]) begin
        mismatch($sformatf("%s %s: header record before the section ended", place,
                           key_name(drop_key[direction])));
        evaluate_drop(direction, OUTCOME_CUT, drop_records[direction] - 1);
      end
      key = header_key(data[127:0]);
      if (!drop_descriptor.exists(key) || seen_drop.exists(key)) begin
        mismatch($sformatf("%s: unexpected section with header bytes 12-15 0x%08x", place, key));
        drop_lost[direction] = 1'b1;
        return;
      end
      drop_lost[direction] = 1'b0;
      drop_open[direction] = 1'b1;
      drop_key[direction] = key;
      drop_records[direction] = 1;
      expected = drop_memory[drop_descriptor[key] + 1];
      if (data !== expected[383:0] || tag !== expected[415:384]) begin
        mismatch($sformatf("%s %s: header record expected tag 0x%08x data 0x%032x, got tag 0x%08x data 0x%032x",
                           place, key_name(key), expected[415:384], expected[127:0], tag, data[127:0]));
      end
      number = key & 32'h00FF_FFFF;
      if (number <= last_drop_sequence[direction]) begin
        mismatch($sformatf("%s %s: out of order, after #%0d", place, key_name(key),
                           last_drop_sequence[direction]));
      end
      last_drop_sequence[direction] = number;
      return;
    end
    if (!drop_open[direction]) begin
      if (!drop_lost[direction]) mismatch($sformatf("%s: record without a header (tag 0x%08x)", place, tag));
      return;
    end
    key = drop_key[direction];
    word = drop_memory[drop_descriptor[key]];
    expected = drop_memory[drop_descriptor[key] + 1];
    count = int'(expected[63:56]);
    index = drop_records[direction];
    drop_records[direction]++;
    if (tag[29]) begin
      expected_tag = {3'b011, 23'h0, expected[389:384]};
      if (tag !== expected_tag || data !== '0) begin
        mismatch($sformatf("%s %s: end marker expected tag 0x%08x and zero data, got tag 0x%08x",
                           place, key_name(key), expected_tag, tag));
      end
      evaluate_drop(direction, OUTCOME_SHORT, index - 1);
      return;
    end
    expected_tag = {1'b0, index == count, 24'h0, expected[389:384]};
    if (index >= int'(word[63:48]) || drop_memory[drop_descriptor[key] + 1 + index][413]) begin
      mismatch($sformatf("%s %s: PRB record %0d beyond what the model gives", place, key_name(key),
                         index - 1));
      evaluate_drop(direction, OUTCOME_CUT, index - 1);
      return;
    end
    expected = drop_memory[drop_descriptor[key] + 1 + index];
    if (data !== expected[383:0] || tag !== expected_tag) begin
      mismatch($sformatf("%s %s: PRB record %0d expected tag 0x%08x data 0x%096x, got tag 0x%08x data 0x%096x",
                         place, key_name(key), index - 1, expected_tag, expected[383:0], tag, data));
    end
    if (tag[30]) evaluate_drop(direction, OUTCOME_COMPLETE, index);
  endtask

  always @(posedge clk) begin : local_monitor
    for (int direction = 0; direction < 2; direction++) begin
      logic valid;
      string place;
      place = direction == EB ? "EB" : "WB";
      valid = drop_valid[direction];
      if (!core_armed) continue;
      if (valid !== 1'b0 && valid !== 1'b1) mismatch({"drop ", place, ": valid is unknown"});
      if (ins_ready[direction] !== 1'b0 && ins_ready[direction] !== 1'b1) begin
        mismatch({"insert ", place, ": ready is unknown"});
      end
      if (!reset_seen) begin
        if (valid !== 1'b0) mismatch({"drop ", place, ": valid high during core reset"});
        if (ins_ready[direction] !== 1'b0) mismatch({"insert ", place, ": ready high during core reset"});
        if (drop_open[direction]) evaluate_drop(direction, OUTCOME_CUT, drop_records[direction] - 1);
        drop_pending[direction] = 1'b0;
      end else begin
        if (drop_pending[direction] && (valid !== 1'b1 || drop_data[direction] !== drop_pending_data[direction]
                                        || drop_tag[direction] !== drop_pending_tag[direction])) begin
          mismatch({"drop ", place, ": valid, data or tag changed before the transfer"});
        end
        drop_pending[direction] = valid === 1'b1 && !drop_ready[direction];
        drop_pending_data[direction] = drop_data[direction];
        drop_pending_tag[direction] = drop_tag[direction];
        if (valid === 1'b1 && drop_ready[direction]) begin
          drop_record(direction, drop_data[direction], drop_tag[direction]);
        end
      end
    end
  end

  // ====================================================================
  // Control outputs after reset
  // ====================================================================

  always @(posedge ctl_clk) begin
    if (ctl_armed && ctl_rst_n) begin
      if ((axil_awready ^ axil_wready ^ axil_arready ^ axil_bvalid ^ axil_rvalid) === 1'bx) begin
        mismatch("port axil: a ready or valid is unknown");
      end
    end
  end

  // ====================================================================
  // End of run
  // ====================================================================

  function automatic logic window_between(longint first, longint last, int kinds);
    foreach (window_start[i]) begin
      if ((window_kind[i] & kinds) != 0 && window_start[i] <= last && window_end[i] >= first) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Passing sections that were at the merge, in its buffer or waiting at
  // the egress when an insert header was taken leave ahead of the insert.
  task automatic insert_order_checks();
    foreach (insert_taken[i]) begin
      int     insert;
      int     port;
      int     direction;
      longint taken;
      insert = i;
      if (!tx_begin.exists(insert) || seen_tx[insert] == OUTCOME_CUT) continue;
      port = tx_port_of[insert];
      direction = key_direction(insert);
      taken = insert_taken[insert];
      foreach (tx_begin[p]) begin
        int passing;
        int margin;
        passing = p;
        if (((passing >>> 24) & 2) != 0 || tx_port_of[passing] != port) continue;
        if (!life_start.exists(passing)) continue;
        if (key_direction(passing) == direction) begin
          margin = GAP_MARGIN;
        end else if (port == own_port(direction) && port != own_port(key_direction(passing))) begin
          margin = WRAP_MARGIN;
        end else begin
          continue;
        end
        if (life_start[passing] > taken - margin || tx_begin[passing] < tx_begin[insert]) continue;
        if (window_between(life_start[passing] - 8, tx_begin[insert] + 8, WINDOW_LINK | WINDOW_RESET)) continue;
        mismatch($sformatf("port %s tx %s: sent at cycle %0d ahead of %s, which came in at cycle %0d before the insert header was taken at %0d",
                           port == WEST ? "west" : "east", key_name(insert), tx_begin[insert],
                           key_name(passing), life_start[passing], taken));
      end
    end
  endtask

  task automatic final_checks();
    logic [287:0] word;
    logic [447:0] drop_word;
    logic [31:0]  data;
    logic [1:0]   response;
    int           key;
    int           direction;
    int           expected;
    int           low;
    int           high;
    int           nominal_sum;
    string        names [6];
    names = '{"RX_SECTIONS", "DROP_SECTIONS", "INSERT_SECTIONS", "TX_SECTIONS",
              "DISCARD_SECTIONS", "SHORT_SECTIONS"};

    // sections that never came
    foreach (tx_descriptor[k]) begin
      key = k;
      word = tx_memory[tx_descriptor[k]];
      direction = key_direction(key);
      if (word[37]) begin
        if (seen_tx.exists(key) && seen_drop.exists(key)) begin
          mismatch($sformatf("%s: section both dropped and sent", key_name(key)));
        end else if (seen_drop.exists(key)) begin
          alternate_drops[direction]++;
        end else if (!seen_tx.exists(key)) begin
          mismatch($sformatf("%s: section neither dropped nor sent", key_name(key)));
        end
      end else if (word[35:32] != 0 && !seen_tx.exists(key)) begin
        if (!word[104] && (word[38] || window_hits(key, WINDOW_LINK | WINDOW_RESET | WINDOW_RATE) != 0)) begin
          deviations[direction]++;
          if ((window_hits(key, WINDOW_RATE) & WINDOW_RATE) != 0) rate_deviations[direction]++;
          $display("note: tx %s: missing, inside a disruption window or an overflow", key_name(key));
        end else begin
          mismatch($sformatf("port %s tx %s: section missing",
                             (word[35:32] == 1) == (direction == EB) ? "east" : "west", key_name(key)));
        end
      end
    end
    foreach (drop_descriptor[k]) begin
      key = k;
      drop_word = drop_memory[drop_descriptor[k]];
      direction = key_direction(key);
      if (!drop_word[33] && !seen_drop.exists(key)) begin
        if (drop_word[34] || window_hits(key, WINDOW_LINK | WINDOW_RESET | WINDOW_RATE | (WINDOW_DROP << direction)) != 0) begin
          deviations[direction]++;
          $display("note: drop %s: missing, inside a disruption window", key_name(key));
        end else begin
          mismatch($sformatf("drop %s %s: section missing", direction == EB ? "EB" : "WB", key_name(key)));
        end
      end
    end
    if (test_name == "drop_ready" && (marker_ends[EB] == 0 || marker_ends[WB] == 0)) begin
      mismatch($sformatf("drop FIFO overflow never ended a section with a marker (EB %0d, WB %0d)",
                         marker_ends[EB], marker_ends[WB]));
    end

    insert_order_checks();

    // counters, once every section has left
    while (count_reads_running) @(negedge clk);
    for (direction = 0; direction < 2; direction++) begin
      for (int i = 0; i < tx_start_cycle[direction].size(); i++) begin
        if (tx_start_cycle[direction][i] > clear_cycle + 4) tx_started[direction]++;
        else if (tx_start_cycle[direction][i] >= clear_cycle - 4) tx_uncertain[direction]++;
      end
    end
    for (direction = 0; direction < 2; direction++) begin
      int value [6];
      for (int i = 0; i < 6; i++) begin
        axi_read(12'h040 + 12'(32 * direction + 4 * i), data, response);
        value[i] = int'(data);
        if (response !== OKAY) mismatch($sformatf("port axil: counter read response %b", response));
      end
      for (int i = 0; i < 4; i++) begin
        expected = int'(counter_memory[6 * direction + i]);
        low = expected;
        high = expected;

        // a parser overrun also loses the headers that its resynchronization skips
        if (i == 0) low -= rate_deviations[direction];
        if (i == 1) begin
          high = expected + alternate_drops[direction];
          low = high - rate_deviations[direction];
        end
        if (i == 3) begin
          low = tx_started[direction];
          high = tx_started[direction] + tx_uncertain[direction] + unnamed_cuts;
        end
        if (value[i] < low || value[i] > high) begin
          mismatch($sformatf("%s %s: expected %0d to %0d, got %0d", direction == EB ? "EB" : "WB",
                             names[i], low, high, value[i]));
        end
      end
      nominal_sum = int'(counter_memory[6 * direction + 4]) + int'(counter_memory[6 * direction + 5]);
      if (deviations[direction] == 0) begin
        for (int i = 4; i < 6; i++) begin
          if (value[i] != int'(counter_memory[6 * direction + i])) begin
            mismatch($sformatf("%s %s: expected %0d, got %0d", direction == EB ? "EB" : "WB",
                               names[i], counter_memory[6 * direction + i], value[i]));
          end
        end
      end else begin
        low = nominal_sum - deviations[direction];
        high = nominal_sum + 2 * deviations[direction];
        if (value[4] + value[5] < low || value[4] + value[5] > high) begin
          mismatch($sformatf("%s DISCARD_SECTIONS + SHORT_SECTIONS: expected %0d to %0d after %0d deviations, got %0d",
                             direction == EB ? "EB" : "WB", low, high, deviations[direction],
                             value[4] + value[5]));
        end
      end
      $display("counters %s: rx %0d drop %0d insert %0d tx %0d discard %0d short %0d (%0d deviations in windows)",
               direction == EB ? "EB" : "WB", value[0], value[1], value[2], value[3], value[4], value[5],
               deviations[direction]);
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail_now($sformatf("watchdog: run not finished after %0d cycles", WATCHDOG_CYCLES));
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    case_name = (test_name == "random") ? $sformatf("random_s%0d", seed) : test_name;
    random_state = 32'h9E37_79B9 ^ seed;
    for (int i = 0; i < 2; i++) begin
      rx_valid[i] = 1'b0;
      rx_data[i] = '0;
      rx_keep[i] = '0;
      rx_last[i] = 1'b0;
      link_up[i] = 1'b1;
      drop_ready[i] = 1'b1;
      ins_valid[i] = 1'b0;
      ins_data[i] = '0;
      ins_tag[i] = '0;
      rx_arrived[i] = 0;
      rx_finished[i] = 1'b0;
      ins_finished[i] = 1'b0;
      ins_parked[i] = 1'b0;
      rx_index[i] = 0;
      rx_gap[i] = -1;
      rx_history[i] = '0;
      rx_key[i] = 0;
      rx_beat[i] = 0;
      rx_held[i] = 0;
      ins_index[i] = 0;
      ins_gap[i] = -1;
      ins_presenting[i] = 1'b0;
      ins_key[i] = 0;
      drop_gap_left[i] = 0;
      drop_cooldown[i] = 0;
      drop_gap_serial[i] = 0;
      drop_gap_taken[i] = 0;
      drop_gap_length[i] = 0;
      drop_random_percent[i] = 0;
      drop_random_longest[i] = 1;
      measure_bytes[i] = 0;
      packet_open[i] = 1'b0;
      packet_length[i] = 0;
      packet_beats[i] = 0;
      packet_start[i] = 0;
      tx_history[i] = '0;
      link_seen[i] = 1'b1;
      link_down_edge[i] = -1;
      expect_closing[i] = 1'b0;
      closing_grace[i] = 1'b0;
      expect_since[i] = 0;
      last_drop_sequence[i] = 0;
      tx_started[i] = 0;
      tx_uncertain[i] = 0;
      deviations[i] = 0;
      rate_deviations[i] = 0;
      alternate_drops[i] = 0;
      marker_ends[i] = 0;
      drop_open[i] = 1'b0;
      drop_lost[i] = 1'b0;
      drop_key[i] = 0;
      drop_records[i] = 0;
      drop_pending[i] = 1'b0;
      for (int s = 0; s < 4; s++) last_tx_sequence[s][i] = 0;
    end
    load_cases();
    $display("run %s on cases %s, clk period %0.3f ns", test_name, case_name, period_ns);

    // both resets together, released before a common edge
    repeat (8) @(negedge clk);
    ctl_step();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    started = 1'b1;

    wait (rx_finished[0] && rx_finished[1] && ins_finished[0] && ins_finished[1] && executor_finished);
    wait_quiet(400);
    final_checks();

    if (test_name == "workload") begin
      real rate [2];
      for (int port = 0; port < 2; port++) begin
        rate[port] = 8.0 * measure_bytes[port] / (real'(measure_stop - measure_start) * period_ns);
        $display("egress %s: %0d bytes in %0d cycles, %0.1f Gb/s", port == EAST ? "EB (east tx)" : "WB (west tx)",
                 measure_bytes[port], measure_stop - measure_start, rate[port]);
      end
      $display("FIGURE ring_gbps %0.1f", rate[0] < rate[1] ? rate[0] : rate[1]);
    end
    if (test_name == "latency") begin

      // the run's stimulus keeps the periodic pattern, so no beat is held
      for (int port = 0; port < 2; port++) begin
        if (rx_held[port] != 0) begin
          mismatch($sformatf("port %s rx: %0d beats held by the 5-in-8 limit, off the periodic pattern",
                             port == WEST ? "west" : "east", rx_held[port]));
        end
      end
      foreach (latency_by_width[w]) $display("largest latency at W = %0d: %0d cycles", w, latency_by_width[w]);
      $display("largest latency %0d cycles, out at cycle %0d: %s", latency_max, latency_at, latency_where);
      $display("largest latency of a PRB boundary beat ahead of a late beat: %0d cycles", latency_boundary);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("run %s finished at cycle %0d with %0d mismatches", test_name, cycle, error_count);
    if (error_count != 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches, the first is printed above", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
