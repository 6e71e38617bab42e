// Switching element testbench

`timescale 1ns/1ps

module sbs_tb;

  import sbs_pkg::*;

  localparam int MAX_CELLS = 8192;
  localparam int MAX_CYCLES = 24576;
  localparam int MAX_EPOCHS = 8;
  localparam int MAX_ROUTE_CHANGES = 512;
  localparam int ERROR_LIMIT = 30;
  localparam int APB_TIMEOUT = 400;
  localparam int ORDER_WINDOW = 24;
  localparam int NEVER = 1 << 30;

  // Register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_OCCUPANCY = 12'h008;
  localparam logic [11:0] ADDRESS_CELLS_RECEIVED = 12'h010;
  localparam logic [11:0] ADDRESS_CELLS_SENT = 12'h014;
  localparam logic [11:0] ADDRESS_DROPS_UNROUTABLE = 12'h018;
  localparam logic [11:0] ADDRESS_DROPS_NO_SLOT = 12'h01C;
  localparam logic [11:0] ADDRESS_FRAMING_CUT = 12'h020;
  localparam logic [11:0] ADDRESS_FRAMING_EARLY = 12'h024;
  localparam logic [11:0] ADDRESS_ROUTE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h53425301;

  // Case file tags
  localparam logic [15:0] FILL_MAGIC = 16'h464C;
  localparam logic [15:0] LATENCY_MAGIC = 16'h4C41;
  localparam logic [15:0] ROUTE_MAGIC = 16'h5254;
  localparam logic [15:0] WRAP_MAGIC = 16'h5752;

  // Framer states
  localparam int FRAME_OFF = 0;
  localparam int FRAME_IDLE = 1;
  localparam int FRAME_CELL = 2;
  localparam int FRAME_CUT = 3;
  localparam int FRAME_EARLY = 4;
  localparam int FRAME_WAIT_LOW = 5;

  // Upstream behaviours
  localparam int FEED_NONE = 0;
  localparam int FEED_STREAM = 1;
  localparam int FEED_OBEY = 2;
  localparam int FEED_AT_ACCEPT = 3;

  // Dispatch outcomes
  localparam int FATE_NONE = 0;
  localparam int FATE_ACCEPTED = 1;
  localparam int FATE_UNROUTABLE = 2;
  localparam int FATE_NO_SLOT = 3;
  localparam int FATE_UNKNOWN = 4;

  // Read the run options
  string test = "workload";
  int seed = 1;
  real period_ns = 0.941;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // Check the design's assertions only once the core reset has acted, since a
  // random start leaves every register, the registered resets among them, at
  // random values until then (start_up turns them on)
  initial begin
    $assertoff;
  end

  // Generate both clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    realtime high_ns;
    #0;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      #5.0 apb_clk = 1'b1;
      #5.0 apb_clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Instantiate the element
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [LINKS-1:0] ingress_valid = '0;
  logic [LINKS*DATA_BITS-1:0] ingress_data = '0;
  logic [LINKS*FILL_BITS-1:0] ingress_fill;
  logic [LINKS-1:0] egress_valid;
  logic [LINKS*DATA_BITS-1:0] egress_data;
  logic [LINKS*FILL_BITS-1:0] egress_fill = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  sbs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .ingress_fill  (ingress_fill),
    .egress_valid  (egress_valid),
    .egress_data   (egress_data),
    .egress_fill   (egress_fill),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Report an error
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Draw bench random numbers
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic int mod8(int value);
    return ((value % 8) + 8) % 8;
  endfunction

  function automatic bit older(int a, int b);
    int distance;
    distance = (b - a) & 12'hFFF;
    return distance >= 1 && distance <= 2047;
  endfunction

  // Load the generated cases
  logic [31:0] fill_table [0:SLOTS + 1];
  logic [31:0] latency_table [0:512];
  logic [31:0] route_case [0:1023];
  logic [31:0] wrap_case [0:1023];

  function automatic int fill_level(int occupancy);
    if (occupancy < 0) begin
      return 0;
    end
    if (occupancy > SLOTS) begin
      return FILL_STOP;
    end
    return int'(fill_table[occupancy + 1]);
  endfunction

  task automatic load_cases();
    foreach (fill_table[index]) fill_table[index] = '0;
    foreach (latency_table[index]) latency_table[index] = '0;
    foreach (route_case[index]) route_case[index] = '0;
    foreach (wrap_case[index]) wrap_case[index] = '0;
    $readmemh("tests/cases/fill_levels.hex", fill_table);
    $readmemh("tests/cases/latency.hex", latency_table);
    $readmemh("tests/cases/route.hex", route_case);
    $readmemh("tests/cases/wrap.hex", wrap_case);
    if (fill_table[0] != {FILL_MAGIC, 16'(SLOTS)}) begin
      fail($sformatf("tests/cases/fill_levels.hex is missing or not for %0d slots", SLOTS));
    end
    if (latency_table[0][31:16] != LATENCY_MAGIC) begin
      fail("tests/cases/latency.hex is missing");
    end
    if (route_case[0][31:16] != ROUTE_MAGIC) begin
      fail("tests/cases/route.hex is missing");
    end
    if (wrap_case[0][31:16] != WRAP_MAGIC) begin
      fail("tests/cases/wrap.hex is missing");
    end
  endtask

  // Track every framed cell
  int cell_count = 0;
  int cell_link [MAX_CELLS];
  int cell_arrival [MAX_CELLS];
  int cell_destination [MAX_CELLS];
  int cell_timestamp [MAX_CELLS];
  int cell_epoch [MAX_CELLS];
  bit cell_idle_link [MAX_CELLS];
  int cell_expected_link [MAX_CELLS];
  logic [63:0] cell_beat [MAX_CELLS][BEATS];
  int cell_out_link [MAX_CELLS];
  int cell_out_cycle [MAX_CELLS];
  bit cell_discarded [MAX_CELLS];
  int cell_decision [MAX_CELLS];
  int cell_fate [MAX_CELLS];
  int cell_by_beat0 [logic [63:0]];
  bit tag_idle [int];
  int tag_expected [int];

  // Split the run at core resets
  int epoch = 0;
  int epoch_start [MAX_EPOCHS];
  int epoch_end [MAX_EPOCHS];
  int epoch_phase [MAX_EPOCHS];
  int epoch_cut [MAX_EPOCHS];
  int epoch_early [MAX_EPOCHS];
  int reset_fall [MAX_EPOCHS];
  int reset_rise [MAX_EPOCHS];
  bit core_running = 1'b0;
  bit reset_pending = 1'b0;

  // Record port history
  logic [3:0] fill_history [MAX_CYCLES];
  logic [LINKS*FILL_BITS-1:0] egress_fill_history [MAX_CYCLES];
  logic [LINKS-1:0] valid_history [MAX_CYCLES];

  // Track route table writes
  int route_changes = 0;
  int change_destination [MAX_ROUTE_CHANGES];
  int change_old [MAX_ROUTE_CHANGES];
  int change_new [MAX_ROUTE_CHANGES];
  int change_start [MAX_ROUTE_CHANGES];
  int change_end [MAX_ROUTE_CHANGES];
  int change_epoch [MAX_ROUTE_CHANGES];
  int route_now [64];

  // Queue ingress requests and beats
  localparam logic [1:0] REQUEST_CELL = 2'd0;
  localparam logic [1:0] REQUEST_IDLE = 2'd1;
  localparam logic [1:0] REQUEST_EARLY = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] count;
    logic [5:0] destination;
    logic [11:0] timestamp;
    logic priority_bit;
    logic idle;
    logic [4:0] expected_link;
  } request_t;

  request_t request_queue [LINKS][$];
  logic [DATA_BITS:0] ingress_queue [LINKS][$];
  int framer_state [LINKS];
  int framer_beats [LINKS];
  int framer_header [LINKS];
  int framer_cell [LINKS];
  int feed_mode [LINKS];
  int feed_delay [LINKS];
  int feed_gap [LINKS];
  int feed_next [LINKS];
  int feed_cells [LINKS];
  int feed_walk [LINKS];
  int link_age [LINKS];
  int next_identifier = 1;
  int tick_base = 0;
  int destination_low = 0;
  int destination_count = 64;
  int cut_percent = 0;
  int early_percent = 0;

  // Watch the egress links
  logic [LINKS*FILL_BITS-1:0] egress_fill_next = '0;
  int out_beat [LINKS];
  int out_cell [LINKS];
  int departures = 0;
  int window_start = NEVER;
  int window_end = NEVER;
  int window_cells = 0;
  int last_activity = 0;

  event stepped;

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  // Build cells

  function automatic int current_tick();
    return (tick_base + cycle / 8) & 12'hFFF;
  endfunction

  function automatic void request(int link, logic [1:0] kind, int count, int destination, int timestamp,
                                   bit priority_bit, bit idle, int expected_link);
    request_t item;
    item.kind = kind;
    item.count = 8'(count);
    item.destination = 6'(destination);
    item.timestamp = 12'(timestamp);
    item.priority_bit = priority_bit;
    item.idle = idle;
    item.expected_link = expected_link < 0 ? 5'h1F : 5'(expected_link);
    request_queue[link].push_back(item);
  endfunction

  function automatic void push_idle(int link, int count);
    request(link, REQUEST_IDLE, count, 0, 0, 1'b0, 1'b0, -1);
  endfunction

  // Send an early start
  function automatic void push_early(int link, int count);
    request(link, REQUEST_EARLY, count, 0, 0, 1'b0, 1'b0, -1);
  endfunction

  function automatic void push_cell(int link, int destination, int timestamp, bit priority_bit, int beats);
    request(link, REQUEST_CELL, beats, destination, timestamp, priority_bit, 1'b0, -1);
  endfunction

  function automatic void send_cell(int link, int destination, int timestamp, bit priority_bit);
    request(link, REQUEST_CELL, BEATS, destination, timestamp, priority_bit, 1'b0, -1);
  endfunction

  // Send a checked cell
  function automatic void send_tagged_cell(int link, int destination, int timestamp, bit priority_bit, bit idle,
                                           int expected_link);
    request(link, REQUEST_CELL, BEATS, destination, timestamp, priority_bit, idle, expected_link);
  endfunction

  function automatic bit link_quiet(int link);
    return request_queue[link].size() == 0 && ingress_queue[link].size() == 0;
  endfunction

  // Expand a request into beats
  task automatic expand_request(int link);
    request_t item;
    logic [63:0] header;
    logic [63:0] beat;
    int identifier;

    item = request_queue[link].pop_front();
    if (item.kind == REQUEST_IDLE) begin
      for (int index = 0; index < int'(item.count); index++) begin
        ingress_queue[link].push_back({1'b0, next_random()});
      end
      return;
    end
    if (item.kind == REQUEST_EARLY) begin
      for (int index = 0; index < int'(item.count); index++) begin
        ingress_queue[link].push_back({1'b1, next_random()});
      end
      return;
    end

    identifier = next_identifier;
    next_identifier++;
    if (item.idle) begin
      tag_idle[identifier] = 1'b1;
    end
    if (item.expected_link != 5'h1F) begin
      tag_expected[identifier] = int'(item.expected_link);
    end
    header = next_random();
    header[11:0] = item.timestamp;
    header[21:16] = item.destination;
    header[24] = item.priority_bit;
    header[63:40] = 24'(identifier);
    header[39:37] = 3'd0;
    ingress_queue[link].push_back({1'b1, header});
    for (int index = 1; index < int'(item.count); index++) begin
      beat = next_random();
      beat[63:40] = 24'(identifier);
      beat[39:37] = 3'(index);
      ingress_queue[link].push_back({1'b1, beat});
    end
  endtask

  function automatic int pick_destination();
    return destination_low + random_below(destination_count);
  endfunction

  function automatic int link_timestamp(int link);
    return (current_tick() - link_age[link] - random_below(2)) & 12'hFFF;
  endfunction

  // Feed one ingress link
  task automatic feed_link(int link);
    int choice;
    int beats;

    if (!link_quiet(link) || feed_mode[link] == FEED_NONE) begin
      return;
    end
    if (feed_mode[link] == FEED_AT_ACCEPT) begin
      return;
    end
    if (cycle < feed_next[link]) begin
      return;
    end
    if (feed_mode[link] == FEED_OBEY) begin
      if (cycle - feed_delay[link] < 0 || fill_history[cycle - feed_delay[link]] == 4'(FILL_STOP)) begin
        return;
      end
    end

    beats = BEATS;
    choice = random_below(100);
    if (choice < cut_percent) begin
      beats = 1 + random_below(BEATS - 1);
    end
    push_cell(link, pick_destination(), link_timestamp(link), random_below(2) == 1, beats);
    feed_cells[link]++;
    if (beats < BEATS) begin
      if (random_below(100) < early_percent) begin
        push_idle(link, 1);
        push_early(link, 8 - beats - 1);
      end else begin
        push_idle(link, BEATS - beats);
      end
      push_idle(link, BEATS);
    end
    if (feed_walk[link] != 0 && feed_cells[link] % feed_walk[link] == 0) begin
      push_idle(link, 1);
    end
    if (feed_gap[link] != 0) begin
      feed_next[link] = cycle + BEATS + random_below(feed_gap[link] + 1);
    end
  endtask

  // Frame each driven beat
  task automatic frame_beat(int link, logic valid, logic [63:0] data);
    int this_cell;

    case (framer_state[link])
      FRAME_OFF: begin
      end
      FRAME_WAIT_LOW: begin
        if (!valid) begin
          framer_state[link] = FRAME_IDLE;
        end
      end
      FRAME_IDLE, FRAME_CUT: begin
        if (valid && framer_state[link] == FRAME_CUT && cycle - framer_header[link] <= 7) begin
          epoch_early[epoch]++;
          framer_state[link] = FRAME_EARLY;
          framer_beats[link] = 1;
        end else if (valid) begin
          start_cell(link, data);
        end
      end
      FRAME_CELL: begin
        this_cell = framer_cell[link];
        if (valid) begin
          cell_beat[this_cell][framer_beats[link]] = data;
          framer_beats[link]++;
          if (framer_beats[link] == BEATS) begin
            framer_state[link] = FRAME_IDLE;
          end
        end else begin
          for (int beat = framer_beats[link]; beat < BEATS; beat++) begin
            cell_beat[this_cell][beat] = '0;
          end
          epoch_cut[epoch]++;
          framer_state[link] = FRAME_CUT;
        end
      end
      FRAME_EARLY: begin
        if (valid) begin
          framer_beats[link]++;
          if (framer_beats[link] == BEATS) begin
            framer_state[link] = FRAME_IDLE;
          end
        end else begin
          framer_state[link] = FRAME_IDLE;
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic start_cell(int link, logic [63:0] data);
    int this_cell;

    if (cell_count == MAX_CELLS) begin
      fail("too many cells for the scoreboard");
      return;
    end
    this_cell = cell_count;
    cell_count++;
    cell_link[this_cell] = link;
    cell_arrival[this_cell] = cycle;
    cell_destination[this_cell] = int'(data[21:16]);
    cell_timestamp[this_cell] = int'(data[11:0]);
    cell_epoch[this_cell] = epoch;
    cell_idle_link[this_cell] = 1'b0;
    cell_expected_link[this_cell] = -1;
    cell_out_link[this_cell] = -1;
    cell_out_cycle[this_cell] = -1;
    cell_discarded[this_cell] = 1'b0;
    cell_decision[this_cell] = -1;
    cell_fate[this_cell] = FATE_NONE;
    cell_beat[this_cell][0] = data;
    if (data[39:37] == 3'd0 && tag_idle.exists(int'(data[63:40]))) begin
      cell_idle_link[this_cell] = 1'b1;
    end
    if (data[39:37] == 3'd0 && tag_expected.exists(int'(data[63:40]))) begin
      cell_expected_link[this_cell] = tag_expected[int'(data[63:40])];
    end
    if (cell_by_beat0.exists(data)) begin
      fail($sformatf("two cells with beat 0 %h", data));
    end
    cell_by_beat0[data] = this_cell;
    framer_cell[link] = this_cell;
    framer_header[link] = cycle;
    framer_beats[link] = 1;
    framer_state[link] = FRAME_CELL;
  endtask

  // Follow a core reset
  task automatic track_reset(logic [3:0] fill);
    int fall;
    bit stretched;

    if (reset_pending) begin
      reset_pending = 1'b0;
      fall = pending_fall;
      core_running = 1'b0;
      epoch_end[epoch] = fall;
      for (int link = 0; link < LINKS; link++) begin
        framer_state[link] = FRAME_OFF;
      end
      for (int this_cell = 0; this_cell < cell_count; this_cell++) begin
        if (cell_epoch[this_cell] == epoch && cell_out_cycle[this_cell] < 0) begin
          cell_discarded[this_cell] = 1'b1;
        end
      end
      if (epoch + 1 == MAX_EPOCHS) begin
        fail("too many core resets");
      end else begin
        epoch++;
      end
      reset_fall[epoch] = fall;
      reset_rise[epoch] = NEVER;
      epoch_start[epoch] = NEVER;
      epoch_phase[epoch] = -1;
      epoch_cut[epoch] = 0;
      epoch_early[epoch] = 0;
    end
    if (core_running) begin
      return;
    end

    if (rst_n && reset_rise[epoch] == NEVER) begin
      reset_rise[epoch] = last_rise;
    end
    stretched = cycle <= reset_fall[epoch] + RESET_STRETCH || cycle <= reset_rise[epoch] + 3;
    if (cycle >= reset_fall[epoch] + 4 && stretched) begin
      if (fill != 4'(FILL_STOP)) begin
        fail($sformatf("ingress_fill is %0d during the core reset (rst_n fell in cycle %0d)", fill,
                       reset_fall[epoch]));
      end
      if (egress_valid != '0) begin
        fail($sformatf("egress_valid %b during the core reset", egress_valid));
      end
    end
    if (rst_n && cycle >= reset_fall[epoch] + 4 && fill != 4'(FILL_STOP)) begin
      core_running = 1'b1;
      epoch_start[epoch] = cycle;
      $display("cycle %0d: core reset %0d over, %0d cycles after rst_n fell and %0d after it rose", cycle,
               epoch, cycle - reset_fall[epoch], cycle - reset_rise[epoch]);
      for (int link = 0; link < LINKS; link++) begin
        framer_state[link] = valid_history[cycle - 1][link] ? FRAME_WAIT_LOW : FRAME_IDLE;
      end
      $display("cycle %0d: links %b had valid high in the last cycle of the reset", cycle, valid_history[cycle - 1]);
    end
  endtask

  // Check each egress beat
  task automatic watch_egress(int link);
    logic [63:0] data;
    int this_cell;
    int phase;
    bit in_grace;

    data = egress_data[link*DATA_BITS +: DATA_BITS];
    in_grace = cycle >= grace_start && cycle <= grace_start + 4;
    if (!egress_valid[link]) begin
      if (out_beat[link] != 0 && !in_grace) begin
        fail($sformatf("egress link %0d: cell ended after %0d beats", link, out_beat[link]));
      end
      out_beat[link] = 0;
      return;
    end
    last_activity = cycle;
    if (!core_running && !in_grace) begin
      return;
    end

    if (out_beat[link] == 0) begin
      if (!cell_by_beat0.exists(data)) begin
        fail($sformatf("egress link %0d: unknown cell, beat 0 %h", link, data));
        out_cell[link] = -1;
      end else begin
        this_cell = cell_by_beat0[data];
        out_cell[link] = this_cell;
        if (cell_out_cycle[this_cell] >= 0) begin
          fail($sformatf("egress link %0d: cell %0d left a second time", link, this_cell));
        end else if (cell_discarded[this_cell] && !in_grace) begin
          fail($sformatf("egress link %0d: cell %0d left after the core reset that discarded it", link, this_cell));
        end
        cell_out_cycle[this_cell] = cycle;
        cell_out_link[this_cell] = link;
        departures++;
        if (cycle >= window_start && cycle < window_end) begin
          window_cells++;
        end
        if (core_running) begin
          phase = mod8(cycle - 5 - link);
          if (epoch_phase[epoch] < 0) begin
            epoch_phase[epoch] = phase;
          end else if (epoch_phase[epoch] != phase) begin
            fail($sformatf("egress link %0d: cell %0d left at phase %0d, the link's beat 0 phase is %0d", link,
                           this_cell, mod8(cycle - epoch_phase[epoch]), mod8(link + 5)));
          end
        end
      end
    end else if (out_cell[link] >= 0) begin
      this_cell = out_cell[link];
      if (data !== cell_beat[this_cell][out_beat[link]]) begin
        fail($sformatf("egress link %0d: cell %0d beat %0d is %h, expected %h", link, this_cell, out_beat[link], data,
                       cell_beat[this_cell][out_beat[link]]));
      end
    end
    out_beat[link] = (out_beat[link] + 1) % BEATS;
  endtask

  // Sample, check and drive at the falling edge
  always @(negedge clk) begin
    logic [3:0] fill;
    logic [DATA_BITS:0] beat;

    fill = ingress_fill[3:0];
    if (cycle < MAX_CYCLES) begin
      fill_history[cycle] = fill;
    end
    if (cycle >= 4) begin
      for (int link = 1; link < LINKS; link++) begin
        if (ingress_fill[link*FILL_BITS +: FILL_BITS] !== fill) begin
          fail($sformatf("ingress_fill differs between links: %h", ingress_fill));
          break;
        end
      end
    end

    track_reset(fill);

    for (int link = 0; link < LINKS; link++) begin
      watch_egress(link);
    end

    for (int link = 0; link < LINKS; link++) begin
      if (feed_mode[link] == FEED_AT_ACCEPT && core_running && cycle == epoch_start[epoch]) begin
        send_tagged_cell(link, pick_destination(), link_timestamp(link), 1'b0, 1'b1, -1);
        feed_mode[link] = FEED_NONE;
      end
      feed_link(link);
      while (ingress_queue[link].size() == 0 && request_queue[link].size() != 0) begin
        expand_request(link);
      end
      // Pop unconditionally. Verilator may evaluate a pop inside a conditional assignment before its
      // condition, which loses the last beat of a cell.
      if (ingress_queue[link].size() == 0) begin
        ingress_queue[link].push_back({1'b0, next_random()});
      end
      beat = ingress_queue[link].pop_front();
      ingress_valid[link] <= beat[DATA_BITS];
      ingress_data[link*DATA_BITS +: DATA_BITS] <= beat[DATA_BITS-1:0];
      if (cycle < MAX_CYCLES) begin
        valid_history[cycle][link] = beat[DATA_BITS];
      end
      if (beat[DATA_BITS]) begin
        last_activity = cycle;
      end
      if (core_running) begin
        frame_beat(link, beat[DATA_BITS], beat[DATA_BITS-1:0]);
      end
    end

    egress_fill <= egress_fill_next;
    if (cycle < MAX_CYCLES) begin
      egress_fill_history[cycle] = egress_fill_next;
    end

    if (cycle % 1000 == 0) begin
      $display("cycle %0d: %0d cells in, %0d out, fill level %0d, %0d errors", cycle, cell_count, departures, fill,
               errors);
    end
    if (cycle == MAX_CYCLES - 1) begin
      fail("the run is longer than the bench's history");
    end
    ->stepped;
  end

  function automatic void set_egress_fill(int link, int level);
    egress_fill_next[link*FILL_BITS +: FILL_BITS] = 4'(level);
  endfunction

  function automatic void set_all_egress_fills(int level);
    for (int link = 0; link < LINKS; link++) begin
      set_egress_fill(link, level);
    end
  endfunction

  // Pulse the core reset
  int pending_fall = 0;
  int last_rise = NEVER;
  int grace_start = NEVER;

  task automatic pulse_core_reset(real width_ns);
    rst_n = 1'b0;
    pending_fall = cycle;
    grace_start = cycle;
    reset_pending = 1'b1;
    #(width_ns);
    rst_n = 1'b1;
    last_rise = cycle;
  endtask

  // Serve APB requests one at a time
  bit apb_busy = 1'b0;
  int apb_start_cycle = 0;
  int apb_end_cycle = 0;
  int apb_wait_states = 0;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] reply_data = '0;
  bit reply_error = 1'b0;
  event apb_requested;
  event apb_served;

  initial begin
    int waits;
    forever begin
      @(apb_requested);
      @(negedge apb_clk);
      apb_start_cycle = cycle;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : next_random();
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
        @(negedge apb_clk);
        waits++;
      end
      if (waits == APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", request_address));
      end
      reply_data = apb_prdata;
      reply_error = apb_pslverr;
      apb_wait_states = waits;
      apb_end_cycle = cycle;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      ->apb_served;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    while (apb_busy) begin
      @(apb_served);
    end
    apb_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    ->apb_requested;
    @(apb_served);
    read_data = reply_data;
    error = reply_error;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored, error);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, bit expected_error);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error !== expected_error || data !== expected) begin
      fail($sformatf("APB read of %h gave %h with pslverr %0d, expected %h with pslverr %0d", address, data,
                     error, expected, expected_error));
    end
  endtask

  task automatic expect_write_error(logic [11:0] address, logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error !== 1'b1) begin
      fail($sformatf("APB write to %h completed without pslverr", address));
    end
  endtask

  // Write a route entry
  task automatic write_route(int destination, logic [31:0] value, output bit error);
    int change;
    apb_write(ADDRESS_ROUTE + 12'(4 * destination), value, error);
    if (error) begin
      return;
    end
    if (route_changes == MAX_ROUTE_CHANGES) begin
      fail("too many route changes");
      return;
    end
    change = route_changes;
    route_changes++;
    change_destination[change] = destination;
    change_old[change] = route_now[destination];
    change_new[change] = int'(value[7:0]);
    change_start[change] = apb_start_cycle;
    change_end[change] = apb_end_cycle;
    change_epoch[change] = epoch;
    route_now[destination] = int'(value[7:0]);
  endtask

  task automatic set_route(int destination, int mask);
    bit error;
    write_route(destination, 32'(mask), error);
    if (error) begin
      fail($sformatf("write of ROUTE[%0d] failed", destination));
    end
  endtask

  // Find the masks dispatch may use
  task automatic route_masks(input int destination, input int decision, input int in_epoch, output int first,
                             output int second);
    first = 8'hFF;
    second = 8'hFF;
    for (int change = 0; change < route_changes; change++) begin
      if (change_epoch[change] != in_epoch || change_destination[change] != destination) begin
        continue;
      end
      if (decision > change_end[change]) begin
        first = change_new[change];
        second = change_new[change];
      end else if (decision >= change_start[change]) begin
        first = change_old[change];
        second = change_new[change];
      end
    end
  endtask

  // Analyze each epoch at the end

  int allocated_at [MAX_CYCLES];
  int freed_at [MAX_CYCLES];
  int occupancy_sum [MAX_CYCLES];
  int cell_at_decision [MAX_CYCLES];
  int queued_added [LINKS][MAX_CYCLES];
  int queued_removed [LINKS][MAX_CYCLES];
  int expected_received = 0;
  int expected_sent = 0;
  int expected_unroutable = 0;
  int expected_no_slot = 0;
  int expected_cut = 0;
  int expected_early = 0;
  int worst_latency = 0;
  int latency_cells = 0;
  int peak_occupancy = 0;
  int racing_cells = 0;
  bit require_no_drops = 1'b0;
  bit latency_seen [512];

  function automatic int decision_cycle(int link, int arrival, int phase);
    int lookup;
    lookup = arrival + 1;
    while (mod8(lookup - phase - link - 5) != 0) begin
      lookup++;
    end
    return lookup + 1;
  endfunction

  // Look up the occupancy
  function automatic int occupancy_at(int last, int first_cycle);
    if (last < first_cycle) begin
      return 0;
    end
    return occupancy_sum[last];
  endfunction

  task automatic analyze_epoch(int in_epoch, int last_cycle);
    int first;
    int finish;
    int phase;
    int this_cell;
    int mask_first;
    int mask_second;
    int allocated;
    int freed;
    int received;
    int sent;
    int unroutable;
    int no_slot;
    int exact_fill;
    int near_fill;
    int fill_cycles;
    int low;
    int high;
    int observed;
    int chosen;
    int level;
    int fill_low;
    int fill_high;
    int queued_low;
    int queued_high;
    int load_low [LINKS];
    int load_high [LINKS];
    int index;
    int latency;
    bit was_open;

    first = epoch_start[in_epoch];
    finish = in_epoch == epoch ? last_cycle : epoch_end[in_epoch];
    finish = finish < MAX_CYCLES ? finish : MAX_CYCLES - 1;
    phase = epoch_phase[in_epoch];
    if (first == NEVER) begin
      return;
    end
    if (phase < 0) begin
      for (this_cell = 0; this_cell < cell_count; this_cell++) begin
        if (cell_epoch[this_cell] == in_epoch) begin
          fail($sformatf("epoch %0d: cells arrived but none left, so no check of dispatch ran", in_epoch));
          break;
        end
      end
      return;
    end

    for (int now = 0; now < MAX_CYCLES; now++) begin
      allocated_at[now] = 0;
      freed_at[now] = 0;
      cell_at_decision[now] = -1;
      for (int link = 0; link < LINKS; link++) begin
        queued_added[link][now] = 0;
        queued_removed[link][now] = 0;
      end
    end

    // Place dispatches and read issues
    for (this_cell = 0; this_cell < cell_count; this_cell++) begin
      if (cell_epoch[this_cell] != in_epoch) begin
        continue;
      end
      cell_decision[this_cell] = decision_cycle(cell_link[this_cell], cell_arrival[this_cell], phase);
      if (cell_decision[this_cell] >= finish) begin
        continue;
      end
      if (cell_at_decision[cell_decision[this_cell]] >= 0) begin
        fail($sformatf("cells %0d and %0d share dispatch cycle %0d", cell_at_decision[cell_decision[this_cell]], this_cell,
                       cell_decision[this_cell]));
      end
      cell_at_decision[cell_decision[this_cell]] = this_cell;
      if (cell_out_cycle[this_cell] >= 0) begin
        freed_at[cell_out_cycle[this_cell] - 5]++;
        queued_removed[cell_out_link[this_cell]][cell_out_cycle[this_cell] - 5]++;
      end
    end

    // Replay dispatch in cycle order
    received = 0;
    unroutable = 0;
    no_slot = 0;
    allocated = 0;
    freed = 0;
    for (int now = first; now < finish; now++) begin
      this_cell = cell_at_decision[now];
      if (this_cell >= 0) begin
        route_masks(cell_destination[this_cell], now, in_epoch, mask_first, mask_second);
        racing_cells += mask_first != mask_second ? 1 : 0;
        if (mask_first == 0 && mask_second == 0) begin
          cell_fate[this_cell] = FATE_UNROUTABLE;
          unroutable++;
        end else if (mask_first == 0 || mask_second == 0) begin
          cell_fate[this_cell] = FATE_UNKNOWN;
        end else if (allocated - freed >= SLOTS) begin
          cell_fate[this_cell] = FATE_NO_SLOT;
          no_slot++;
        end else begin
          cell_fate[this_cell] = FATE_ACCEPTED;
          received++;
          allocated++;
          allocated_at[now]++;
          if (cell_out_link[this_cell] >= 0) begin
            queued_added[cell_out_link[this_cell]][now]++;
          end
        end
        check_dispatch(this_cell, mask_first | mask_second, in_epoch);
      end
      freed += freed_at[now];
    end

    // Sum occupancy and queues
    for (int now = first; now <= finish; now++) begin
      occupancy_sum[now] = (now > first ? occupancy_sum[now - 1] : 0) + allocated_at[now] - freed_at[now];
      peak_occupancy = occupancy_sum[now] > peak_occupancy ? occupancy_sum[now] : peak_occupancy;
      for (int link = 0; link < LINKS; link++) begin
        if (now > first) begin
          queued_added[link][now] += queued_added[link][now - 1];
          queued_removed[link][now] += queued_removed[link][now - 1];
        end
      end
    end

    // Check the fill level
    exact_fill = 0;
    near_fill = 0;
    fill_cycles = 0;
    for (int now = first + 3; now < finish - 1; now++) begin
      low = occupancy_at(now - 3, first);
      high = low;
      for (int back = 1; back <= 2; back++) begin
        level = occupancy_at(now - 3 + back, first);
        low = level < low ? level : low;
        high = level > high ? level : high;
      end
      observed = int'(fill_history[now]);
      fill_cycles++;
      if (observed == fill_level(occupancy_at(now - 2, first))) begin
        exact_fill++;
      end else if (observed >= fill_level(low) && observed <= fill_level(high)) begin
        near_fill++;
      end else begin
        fail($sformatf("ingress_fill is %0d, but an occupancy of %0d to %0d around cycle %0d gives %0d to %0d",
                       observed, low, high, now - 2, fill_level(low), fill_level(high)));
      end
    end

    // Check the least-loaded choice
    for (int now = first + 3; now < finish; now++) begin
      this_cell = cell_at_decision[now];
      if (this_cell < 0 || cell_fate[this_cell] != FATE_ACCEPTED || cell_out_link[this_cell] < 0) begin
        continue;
      end
      route_masks(cell_destination[this_cell], now, in_epoch, mask_first, mask_second);
      if (mask_first != mask_second) begin
        continue;
      end
      chosen = cell_out_link[this_cell];
      for (int link = 0; link < LINKS; link++) begin
        fill_low = FILL_STOP;
        fill_high = 0;
        for (int back = 1; back <= 3; back++) begin
          level = int'(egress_fill_history[now - back][link*FILL_BITS +: FILL_BITS]);
          fill_low = level < fill_low ? level : fill_low;
          fill_high = level > fill_high ? level : fill_high;
        end
        queued_low = queued_added[link][now - 1] - queued_removed[link][now];
        queued_high = queued_added[link][now - 1] - queued_removed[link][now - 3];
        load_low[link] = 16 * fill_low + queued_low;
        load_high[link] = 16 * fill_high + queued_high;
      end
      for (int link = 0; link < LINKS; link++) begin
        if (link == chosen || !mask_first[link]) begin
          continue;
        end
        if (link < chosen ? load_low[chosen] >= load_high[link] : load_low[chosen] > load_high[link]) begin
          fail($sformatf("cell %0d went to link %0d with load %0d or more; link %0d had %0d or less", this_cell, chosen,
                         load_low[chosen], link, load_high[link]));
        end
      end
    end

    // Check the order per link
    // A cell that left second must not be older than the first if it arrived 24 cycles before the
    // first left, nor older and ahead of it in the same flow.
    for (int first_out = 0; first_out < cell_count; first_out++) begin
      if (cell_epoch[first_out] != in_epoch || cell_out_cycle[first_out] < 0) begin
        continue;
      end
      for (int second_out = 0; second_out < cell_count; second_out++) begin
        if (cell_epoch[second_out] != in_epoch || cell_out_link[second_out] != cell_out_link[first_out]
            || cell_out_cycle[second_out] <= cell_out_cycle[first_out]) begin
          continue;
        end
        if (cell_arrival[second_out] <= cell_out_cycle[first_out] - ORDER_WINDOW
            && older(cell_timestamp[second_out], cell_timestamp[first_out])) begin
          fail($sformatf("link %0d: cell %0d (ts %0d, in at %0d) left at %0d, after younger cell %0d (ts %0d) at %0d",
                         cell_out_link[first_out], second_out, cell_timestamp[second_out], cell_arrival[second_out],
                         cell_out_cycle[second_out], first_out, cell_timestamp[first_out], cell_out_cycle[first_out]));
        end else if (cell_link[second_out] == cell_link[first_out] && cell_destination[second_out] == cell_destination[first_out]
                     && cell_arrival[second_out] < cell_arrival[first_out]
                     && older(cell_timestamp[second_out], cell_timestamp[first_out])) begin
          fail($sformatf("link %0d: flow from link %0d to destination %0d left out of order (cells %0d and %0d)",
                         cell_out_link[first_out], cell_link[first_out], cell_destination[first_out], second_out, first_out));
        end
      end
    end

    // Check starts and idle latency
    sent = 0;
    for (this_cell = 0; this_cell < cell_count; this_cell++) begin
      if (cell_epoch[this_cell] != in_epoch || cell_out_cycle[this_cell] < 0) begin
        continue;
      end
      sent++;
      was_open = 1'b0;
      for (int back = 9; back <= 17; back++) begin
        index = cell_out_cycle[this_cell] - back;
        if (index >= 0 && int'(egress_fill_history[index][cell_out_link[this_cell]*FILL_BITS +: FILL_BITS]) < FILL_STOP) begin
          was_open = 1'b1;
        end
      end
      if (!was_open) begin
        fail($sformatf("cell %0d started on link %0d in cycle %0d, but egress_fill was 15 from %0d to %0d", this_cell,
                       cell_out_link[this_cell], cell_out_cycle[this_cell], cell_out_cycle[this_cell] - 17,
                       cell_out_cycle[this_cell] - 9));
      end
      if (cell_idle_link[this_cell]) begin
        index = (cell_link[this_cell] * 8 + cell_out_link[this_cell]) * 8 + mod8(cell_arrival[this_cell] - phase);
        latency = cell_out_cycle[this_cell] - cell_arrival[this_cell];
        latency_cells++;
        latency_seen[index] = 1'b1;
        worst_latency = latency > worst_latency ? latency : worst_latency;
        if (latency != int'(latency_table[index + 1])) begin
          fail($sformatf("cell %0d from link %0d to link %0d at arrival phase %0d took %0d cycles, expected %0d",
                         this_cell, cell_link[this_cell], cell_out_link[this_cell], mod8(cell_arrival[this_cell] - phase), latency,
                         latency_table[index + 1]));
        end
      end
    end

    $display("epoch %0d: %0d received, %0d sent, %0d unroutable, %0d without a slot, %0d cut, %0d early starts",
             in_epoch, received, sent, unroutable, no_slot, epoch_cut[in_epoch], epoch_early[in_epoch]);
    $display("epoch %0d: fill level as nominal in %0d of %0d cycles, one cycle off in %0d; peak occupancy %0d",
             in_epoch, exact_fill, fill_cycles, near_fill, peak_occupancy);
    expected_received = received;
    expected_sent = sent;
    expected_unroutable = unroutable;
    expected_no_slot = no_slot;
    expected_cut = epoch_cut[in_epoch];
    expected_early = epoch_early[in_epoch];
  endtask

  // Compare one dispatch outcome
  task automatic check_dispatch(int this_cell, int allowed, int in_epoch);
    bit left;
    bit reset_after;

    left = cell_out_cycle[this_cell] >= 0;
    reset_after = in_epoch < epoch;
    case (cell_fate[this_cell])
      FATE_ACCEPTED: begin
        if (!left && !reset_after) begin
          fail($sformatf("cell %0d from link %0d (destination %0d, dispatch %0d) never left", this_cell, cell_link[this_cell],
                         cell_destination[this_cell], cell_decision[this_cell]));
        end
        if (left && !allowed[cell_out_link[this_cell]]) begin
          fail($sformatf("cell %0d left on link %0d, which ROUTE[%0d] = %h does not allow", this_cell,
                         cell_out_link[this_cell], cell_destination[this_cell], allowed));
        end
        if (left && cell_out_cycle[this_cell] < cell_decision[this_cell] + 8) begin
          fail($sformatf("cell %0d left in cycle %0d, before its dispatch in cycle %0d allows", this_cell,
                         cell_out_cycle[this_cell], cell_decision[this_cell]));
        end
        if (cell_expected_link[this_cell] == LINKS) begin
          fail($sformatf("cell %0d was given a slot, the model drops it as unroutable", this_cell));
        end else if (cell_expected_link[this_cell] >= 0 && cell_out_link[this_cell] != cell_expected_link[this_cell]) begin
          fail($sformatf("cell %0d left on link %0d, the model chose link %0d", this_cell, cell_out_link[this_cell],
                         cell_expected_link[this_cell]));
        end
      end
      FATE_UNROUTABLE, FATE_NO_SLOT: begin
        if (left) begin
          fail($sformatf("cell %0d should have been dropped (%s) but left on link %0d", this_cell,
                         cell_fate[this_cell] == FATE_NO_SLOT ? "no slot" : "unroutable", cell_out_link[this_cell]));
        end
        if (cell_expected_link[this_cell] >= 0 && cell_expected_link[this_cell] < LINKS) begin
          fail($sformatf("cell %0d was dropped, the model chose link %0d", this_cell, cell_expected_link[this_cell]));
        end
      end
      default: begin
      end
    endcase
  endtask

  // Drain, analyze and compare counters
  task automatic drain_and_finish();
    logic [31:0] value;
    bit error;
    int limit;

    for (int link = 0; link < LINKS; link++) begin
      feed_mode[link] = FEED_NONE;
    end
    set_all_egress_fills(0);
    limit = cycle + 3000;
    while (cycle - last_activity < 200 && cycle < limit) begin
      wait_cycles(10);
    end
    for (int link = 0; link < LINKS; link++) begin
      if (!link_quiet(link)) begin
        fail($sformatf("ingress link %0d still has beats to send", link));
      end
    end
    $display("cycle %0d: traffic done, %0d cells in, %0d out", cycle, cell_count, departures);

    for (int past = 0; past <= epoch; past++) begin
      analyze_epoch(past, cycle);
    end

    expect_counter(ADDRESS_CELLS_RECEIVED, "CELLS_RECEIVED", expected_received);
    expect_counter(ADDRESS_CELLS_SENT, "CELLS_SENT", expected_sent);
    expect_counter(ADDRESS_DROPS_UNROUTABLE, "DROPS_UNROUTABLE", expected_unroutable);
    expect_counter(ADDRESS_DROPS_NO_SLOT, "DROPS_NO_SLOT", expected_no_slot);
    expect_counter(ADDRESS_FRAMING_CUT, "FRAMING_CUT", expected_cut);
    expect_counter(ADDRESS_FRAMING_EARLY, "FRAMING_EARLY", expected_early);
    expect_counter(ADDRESS_OCCUPANCY, "OCCUPANCY", 0);
    expect_read(ADDRESS_STATUS, 32'h1, 1'b0);

    if (racing_cells != 0) begin
      $display("%0d cells dispatched while a write to their route entry was in flight", racing_cells);
    end
    if (latency_cells != 0 && test != "latency") begin
      $display("%0d idle-link cells held to the latency of the phase rules", latency_cells);
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    if (require_no_drops && (expected_no_slot != 0 || peak_occupancy > SLOTS)) begin
      fail($sformatf("an upstream that obeys the fill level met a full buffer (%0d cells without a slot)",
                     expected_no_slot));
    end
    if (test == "latency") begin
      check_latency_coverage();
    end
    finish_run();
  endtask

  task automatic expect_counter(logic [11:0] address, string name, int expected);
    logic [31:0] value;
    bit error;
    apb_read(address, value, error);
    $display("%-17s %0d (model %0d)", name, value, expected);
    if (error || value != 32'(expected)) begin
      fail($sformatf("%s reads %0d with pslverr %0d, the model counts %0d", name, value, error, expected));
    end
  endtask

  task automatic check_latency_coverage();
    int covered;
    covered = 0;
    foreach (latency_seen[index]) begin
      covered += latency_seen[index] ? 1 : 0;
    end
    $display("idle-link latency: %0d cells, %0d of 512 link pairs and arrival phases, worst %0d cycles",
             latency_cells, covered, worst_latency);
    if (covered != 512) begin
      fail($sformatf("only %0d of 512 link pairs and arrival phases were measured", covered));
    end
    if (worst_latency > 24) begin
      fail($sformatf("worst idle-link latency %0d cycles is above the bound of 24", worst_latency));
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Reset and start the element
  task automatic start_up();
    logic [31:0] value;
    bit error;

    for (int link = 0; link < LINKS; link++) begin
      framer_state[link] = FRAME_OFF;
      feed_mode[link] = FEED_NONE;
      feed_delay[link] = 1;
      feed_gap[link] = 0;
      feed_next[link] = 0;
      feed_cells[link] = 0;
      feed_walk[link] = 0;
      link_age[link] = random_below(24);
      out_beat[link] = 0;
      out_cell[link] = -1;
    end
    for (int destination = 0; destination < 64; destination++) begin
      route_now[destination] = 8'hFF;
    end
    for (int index = 0; index < 512; index++) begin
      latency_seen[index] = 1'b0;
    end
    epoch = 0;
    reset_fall[0] = 0;
    reset_rise[0] = NEVER;
    epoch_start[0] = NEVER;
    epoch_phase[0] = -1;
    epoch_cut[0] = 0;
    epoch_early[0] = 0;
    load_cases();

    // Hold the core reset past its stretch, because a random start leaves the stretch count unknown
    repeat (3) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    wait_cycles(80);
    $asserton;
    rst_n = 1'b1;
    last_rise = cycle;
    while (!core_running) begin
      wait_cycles(1);
      if (cycle > 500) begin
        fail("the element never showed a fill level below 15 after reset");
        finish_run();
      end
    end
    expect_read(ADDRESS_ID, ID_VALUE, 1'b0);
    if (apb_wait_states != 0) begin
      fail($sformatf("ID answered after %0d wait states", apb_wait_states));
    end
    apb_read(ADDRESS_STATUS, value, error);
    if (apb_wait_states != 0) begin
      fail($sformatf("STATUS answered after %0d wait states", apb_wait_states));
    end
  endtask

  // Run the tests

  // Load every link fully.
  // Hold the egress links for the first 100 cycles so that each builds a queue. Without one, a link
  // whose next cell arrives late idles for a cell time, and the window measures the traffic, not the element.
  task automatic test_workload();
    tick_base = 4000;
    destination_low = 0;
    destination_count = 32;
    set_all_egress_fills(FILL_STOP);
    for (int link = 0; link < LINKS; link++) begin
      feed_mode[link] = FEED_STREAM;
      feed_next[link] = cycle + 2 * link;
      feed_walk[link] = 4;
    end
    fork
      begin
        wait_cycles(100);
        set_all_egress_fills(2);
      end
      begin
        for (int destination = 32; destination < 64; destination++) begin
          if (destination < 48) begin
            set_route(destination, 3 << (2 * (destination % 4)));
          end else begin
            set_route(destination, 1 << (destination % 8));
          end
        end
      end
      begin
        wait_cycles(300);
        for (int link = 0; link < LINKS; link++) begin
          feed_walk[link] = 0;
        end
      end
    join
    destination_count = 64;
    $display("cycle %0d: route entries 32 to 63 written, every destination in use", cycle);
    wait_cycles(200);
    window_start = cycle + 1;
    window_end = window_start + 1000;
    wait_cycles(1001);
    $display("FIGURE cells_per_kcycle %0d", window_cells * 1000 / (window_end - window_start));
  endtask

  // Measure idle-link latency
  task automatic test_latency();
    for (int destination = 0; destination < LINKS; destination++) begin
      set_route(destination, 1 << destination);
    end
    // Step the arrival phase by one
    for (int shift = 0; shift < LINKS; shift++) begin
      for (int round = 0; round < 8; round++) begin
        wait_cycles(33);
        for (int link = 0; link < LINKS; link++) begin
          send_tagged_cell(link, (link + shift) % LINKS, link_timestamp(link), random_below(2) == 1, 1'b1, -1);
        end
      end
      $display("cycle %0d: cells from every link to the link %0d further on sent", cycle, shift);
    end
    wait_cycles(60);
  endtask

  // Fill the buffer behind a stop
  task automatic test_hotspot();
    require_no_drops = 1'b1;
    set_all_egress_fills(FILL_STOP);
    wait_cycles(4);
    for (int link = 0; link < LINKS; link++) begin
      feed_mode[link] = FEED_OBEY;
      feed_delay[link] = 16;
      feed_next[link] = cycle + link;
    end
    while (fill_history[cycle] != 4'(FILL_STOP)) begin
      wait_cycles(1);
    end
    $display("cycle %0d: fill level 15 with every egress link stopped", cycle);
    wait_cycles(150);
    $display("cycle %0d: upstream held, releasing egress links 0 to 3", cycle);
    for (int link = 0; link < 4; link++) begin
      set_egress_fill(link, 0);
    end
    wait_cycles(600);
    $display("cycle %0d: releasing every egress link", cycle);
    set_all_egress_fills(0);
    wait_cycles(300);
  endtask

  // Stop a link with cells waiting
  task automatic test_stop();
    int decision;
    int stop_start;
    int stop_end;
    int arrival;
    int first_cell;

    set_route(5, 8'h20);
    set_route(6, 8'hDF);
    for (int link = 0; link < LINKS; link++) begin
      link_age[link] = 0;
    end
    send_cell(7, 6, current_tick(), 1'b0);
    while (epoch_phase[epoch] < 0) begin
      wait_cycles(1);
    end
    wait_cycles(20);

    // Stop link 5 after a bypass
    arrival = cycle + 1;
    decision = decision_cycle(2, arrival, epoch_phase[epoch]);
    first_cell = cell_count;
    push_cell(2, 5, (current_tick() + 20) & 12'hFFF, 1'b0, BEATS);
    while (cycle < decision) begin
      wait_cycles(1);
    end
    set_egress_fill(5, FILL_STOP);
    stop_start = decision + 1;
    wait_cycles(12);
    send_cell(0, 5, (current_tick() + 10) & 12'hFFF, 1'b0);
    send_cell(3, 5, (current_tick() + 25) & 12'hFFF, 1'b1);
    send_cell(6, 5, (current_tick() + 23) & 12'hFFF, 1'b0);
    send_cell(1, 5, (current_tick() + 15) & 12'hFFF, 1'b0);
    send_cell(2, 5, (current_tick() + 21) & 12'hFFF, 1'b0);
    send_cell(4, 6, current_tick(), 1'b0);
    wait_cycles(80);
    set_egress_fill(5, 0);
    stop_end = cycle + 1;
    $display("cycle %0d: link 5 stopped from %0d to %0d", cycle, stop_start, stop_end);
    wait_cycles(80);
    check_stop(5, stop_start, stop_end, first_cell, first_cell + 7);

    // Stop link 2 with a queue
    set_route(2, 8'h04);
    for (int link = 0; link < LINKS; link++) begin
      send_cell(link, 2, current_tick(), 1'(link % 2));
    end
    first_cell = cell_count - 8;
    wait_cycles(30);
    set_egress_fill(2, FILL_STOP);
    stop_start = cycle + 1;
    for (int link = 0; link < 4; link++) begin
      send_cell(link, 2, (current_tick() - 5) & 12'hFFF, 1'b1);
    end
    wait_cycles(100);
    set_egress_fill(2, 0);
    stop_end = cycle + 1;
    $display("cycle %0d: link 2 stopped from %0d to %0d", cycle, stop_start, stop_end);
    wait_cycles(150);
    check_stop(2, stop_start, stop_end, -1, -1);
  endtask

  // Check starts around a stop.
  // A cell taken in the last cycle before the stop starts up to 15 cycles later, and one taken after the
  // release starts no earlier than 9 cycles after it. One more cycle is allowed for the input register.
  task automatic check_stop(int link, int stop_start, int stop_end, int taken_cell, int last_cell);
    int early_starts;
    int previous;
    early_starts = 0;
    for (int this_cell = 0; this_cell < cell_count; this_cell++) begin
      if (cell_out_link[this_cell] != link || cell_out_cycle[this_cell] <= stop_start) begin
        continue;
      end
      if (cell_out_cycle[this_cell] <= stop_start + 16) begin
        early_starts++;
        if (taken_cell >= 0 && this_cell != taken_cell) begin
          fail($sformatf("link %0d: cell %0d started during the stop, not the bypass cell %0d", link, this_cell,
                         taken_cell));
        end
      end else if (cell_out_cycle[this_cell] <= stop_end + 8) begin
        fail($sformatf("link %0d: cell %0d started in cycle %0d while the link was stopped", link, this_cell,
                       cell_out_cycle[this_cell]));
      end
    end
    if (early_starts > 1) begin
      fail($sformatf("link %0d: %0d cells started after the stop began", link, early_starts));
    end
    if (taken_cell >= 0 && cell_out_cycle[taken_cell] < 0) begin
      fail($sformatf("link %0d: the bypass cell taken before the stop did not leave", link));
    end
    if (taken_cell >= 0 && cell_out_cycle[taken_cell] >= stop_end) begin
      fail($sformatf("link %0d: the bypass cell taken before the stop waited for the release", link));
    end
    if (last_cell >= 0) begin
      previous = -1;
      for (int position = 0; position < 5; position++) begin
        expect_stop_order(link, taken_cell + 1, last_cell, position, previous);
      end
    end
    $display("link %0d: %0d start during the stop, order after it checked", link, early_starts);
  endtask

  // Check one place in the order
  task automatic expect_stop_order(int link, int first, int last, int position, inout int previous);
    int best;
    best = -1;
    for (int this_cell = first; this_cell < last; this_cell++) begin
      if (cell_out_link[this_cell] != link || (previous >= 0 && !older(cell_timestamp[previous], cell_timestamp[this_cell]))) begin
        continue;
      end
      if (best < 0 || older(cell_timestamp[this_cell], cell_timestamp[best])) begin
        best = this_cell;
      end
    end
    if (best < 0) begin
      fail($sformatf("link %0d: only %0d of the waiting cells left", link, position));
      return;
    end
    for (int this_cell = first; this_cell < last; this_cell++) begin
      if (this_cell != best && cell_out_link[this_cell] == link && cell_out_cycle[this_cell] >= 0
          && cell_out_cycle[this_cell] < cell_out_cycle[best]
          && (previous < 0 || older(cell_timestamp[previous], cell_timestamp[this_cell]))) begin
        fail($sformatf("link %0d: cell %0d (ts %0d) left before the older cell %0d (ts %0d)", link, this_cell,
                       cell_timestamp[this_cell], best, cell_timestamp[best]));
      end
    end
    previous = best;
  endtask

  // Exercise the route table
  task automatic test_route();
    logic [31:0] value;
    bit error;
    int probes;
    int link;
    int destination;
    int expected;

    // Check registers and errors
    expect_read(ADDRESS_ID, ID_VALUE, 1'b0);
    expect_read(12'h00C, '0, 1'b1);
    expect_read(12'h028, '0, 1'b1);
    expect_read(12'h0FC, '0, 1'b1);
    expect_read(12'h200, '0, 1'b1);
    expect_write_error(ADDRESS_ID, 32'h12345678);
    expect_write_error(ADDRESS_CELLS_SENT, 32'h1);
    expect_write_error(12'h300, 32'h1);
    expect_read(ADDRESS_ID, ID_VALUE, 1'b0);
    expect_read(ADDRESS_CELLS_SENT, '0, 1'b0);

    // Write and read every entry
    for (destination = 0; destination < 64; destination++) begin
      write_route(destination, route_case[destination + 1], error);
      if (error) begin
        fail($sformatf("write of ROUTE[%0d] failed", destination));
      end
    end
    $display("cycle %0d: route table written", cycle);
    fork
      begin
        for (int entry = 0; entry < 64; entry++) begin
          expect_read(ADDRESS_ROUTE + 12'(4 * entry), {24'h0, route_case[entry + 1][7:0]}, 1'b0);
        end
        $display("cycle %0d: route table read back", cycle);
      end
      begin
        probes = int'(route_case[0][15:0]);
        for (int probe = 0; probe < probes; probe++) begin
          value = route_case[65 + 2 * probe];
          egress_fill_next = route_case[66 + 2 * probe];
          wait_cycles(6);
          link = int'(value[2:0]);
          destination = int'(value[8:3]);
          expected = value[12] ? LINKS : int'(value[11:9]);
          send_tagged_cell(link, destination, link_timestamp(link), 1'b0, 1'b0, expected);
          wait_cycles(20);
        end
        $display("cycle %0d: %0d least-load probes sent", cycle, probes);
      end
    join
    set_all_egress_fills(0);
    wait_cycles(40);

    // Race a write with traffic
    set_route(40, 8'h0F);
    destination_low = 40;
    destination_count = 1;
    for (link = 0; link < LINKS; link++) begin
      feed_mode[link] = FEED_STREAM;
      feed_gap[link] = 4;
    end
    wait_cycles(60);
    set_route(40, 8'hF0);
    wait_cycles(40);
    set_route(40, 8'h3C);
    wait_cycles(60);
    for (link = 0; link < LINKS; link++) begin
      feed_mode[link] = FEED_NONE;
    end
  endtask

  // Cut cells and start early
  task automatic test_framing();
    for (int beats = 1; beats < BEATS; beats++) begin
      for (int offset = 0; offset < 8; offset++) begin
        for (int link = 0; link < LINKS; link++) begin
          push_cell(link, random_below(64), link_timestamp(link), 1'b0, beats);
          push_idle(link, 17 - beats);
        end
      end
    end
    wait_cycles(7 * 8 * 17);
    $display("cycle %0d: cut cells sent", cycle);

    // Start early at each distance
    for (int distance = 2; distance <= 8; distance++) begin
      for (int link = 0; link < LINKS; link++) begin
        push_cell(link, random_below(64), link_timestamp(link), 1'b0, 1);
        push_idle(link, distance - 1);
        if (distance < 8) begin
          push_early(link, 1 + (link + distance) % 3);
          push_idle(link, 12);
        end else begin
          send_cell(link, random_below(64), link_timestamp(link), 1'b0);
          push_idle(link, 4);
        end
        push_cell(link, random_below(64), link_timestamp(link), 1'b0, 3);
        push_idle(link, 1 + link % 4);
        push_early(link, 8);
        send_cell(link, random_below(64), link_timestamp(link), 1'b0);
        push_idle(link, 11 + link);
      end
    end
    wait_cycles(7 * 60);
  endtask

  // Order cells across the wrap
  task automatic test_wrap();
    int batches;
    int position;
    int count;
    int egress;
    int timestamp;
    int first_cell [LINKS];
    int batch_link [LINKS];
    int batch_count [LINKS];
    int batch_position [LINKS];

    batches = int'(wrap_case[0][15:0]);
    for (int round = 0; round < 2; round++) begin
      set_all_egress_fills(FILL_STOP);
      position = 1;
      for (int batch = 0; batch < batches; batch++) begin
        egress = (int'(wrap_case[position][2:0]) + 3 * round) % LINKS;
        count = int'(wrap_case[position][7:3]);
        set_route(8 + batch, 1 << egress);
        batch_link[batch] = egress;
        batch_count[batch] = count;
        batch_position[batch] = position;
        position += 1 + 2 * count;
      end
      wait_cycles(10);
      first_cell[0] = cell_count;
      for (int batch = 0; batch < batches; batch++) begin
        position = batch_position[batch];
        for (int index = 0; index < batch_count[batch]; index++) begin
          timestamp = int'(wrap_case[position + 1 + index][11:0]);
          send_cell(int'(wrap_case[position + 1 + index][14:12]), 8 + batch, timestamp, 1'(index % 2));
        end
      end
      while (ingress_idle() == 0) begin
        wait_cycles(10);
      end
      wait_cycles(40);
      set_all_egress_fills(0);
      $display("cycle %0d: wrap round %0d released", cycle, round);
      wait_cycles(250);
      for (int batch = 0; batch < batches; batch++) begin
        check_wrap_order(batch_link[batch], 8 + batch, batch_position[batch], batch_count[batch], first_cell[0]);
      end
    end
  endtask

  function automatic int ingress_idle();
    for (int link = 0; link < LINKS; link++) begin
      if (!link_quiet(link)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Compare a batch with the model
  task automatic check_wrap_order(int link, int destination, int position, int count, int first);
    int order [$];
    int cells [$];
    int expected;
    for (int this_cell = first; this_cell < cell_count; this_cell++) begin
      if (cell_destination[this_cell] == destination) begin
        cells.push_back(this_cell);
      end
    end
    if (cells.size() != count) begin
      fail($sformatf("wrap batch on link %0d: %0d of %0d cells seen", link, cells.size(), count));
      return;
    end
    for (int rank = 0; rank < count; rank++) begin
      int best;
      best = -1;
      foreach (cells[index]) begin
        if (cell_out_cycle[cells[index]] < 0) begin
          continue;
        end
        if (best < 0 || cell_out_cycle[cells[index]] < cell_out_cycle[cells[best]]) begin
          best = index;
        end
      end
      if (best < 0) begin
        fail($sformatf("wrap batch on link %0d: only %0d cells left", link, rank));
        return;
      end
      expected = int'(wrap_case[position + 1 + count + rank][11:0]);
      if (cell_timestamp[cells[best]] != expected) begin
        fail($sformatf("wrap batch on link %0d: cell %0d to leave has ts %0d, the model's order gives %0d", link,
                       rank, cell_timestamp[cells[best]], expected));
      end
      cells.delete(best);
    end
  endtask

  // Reset the core mid-traffic
  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    real widths [3];
    widths[0] = 0.4;
    widths[1] = 3.0 * period_ns;
    widths[2] = 400.0 * period_ns;

    set_route(30, 8'h0F);
    for (int pulse = 0; pulse < 3; pulse++) begin
      for (int link = 0; link < 4; link++) begin
        feed_mode[link] = FEED_STREAM;
        feed_gap[link] = 0;
      end
      for (int link = 4; link < LINKS; link++) begin
        feed_mode[link] = FEED_OBEY;
        feed_delay[link] = 1;
        feed_gap[link] = 6;
      end
      wait_cycles(150);
      $display("cycle %0d: core reset pulse of %0.2f ns", cycle, widths[pulse]);
      for (int link = 4; link < LINKS; link++) begin
        feed_mode[link] = FEED_AT_ACCEPT;
      end
      fork
        pulse_core_reset(widths[pulse]);
        if (pulse == 2) begin
          check_apb_in_core_reset();
        end
      join
      while (!core_running) begin
        wait_cycles(1);
      end

      // Access right after the reset
      fork
        check_route_after_reset(21 + pulse, 8'h30 + pulse);
        begin
          wait_cycles(20);
          for (int link = 0; link < 4; link++) begin
            push_idle(link, 1);
          end
        end
      join
      expect_read(ADDRESS_ROUTE + 12'(4 * 30), 32'hFF, 1'b0);
      wait_cycles(60);
    end
  endtask

  // Access during the core reset
  task automatic check_apb_in_core_reset();
    logic [31:0] value;
    bit error;
    wait_cycles(80);
    apb_read(ADDRESS_STATUS, value, error);
    if (error || value[0] !== 1'b0) begin
      fail($sformatf("STATUS reads %h with pslverr %0d during the core reset", value, error));
    end
    apb_write(ADDRESS_ROUTE + 12'(4 * 20), 32'h12, error);
    if (!error) begin
      fail("a route write during the core reset completed without pslverr");
    end
    apb_read(ADDRESS_CELLS_RECEIVED, value, error);
    if (!error) begin
      fail("a counter read during the core reset completed without pslverr");
    end
    expect_read(ADDRESS_ID, ID_VALUE, 1'b0);
  endtask

  // Check a write after reset
  task automatic check_route_after_reset(int destination, int mask);
    logic [31:0] value;
    bit error;
    bit read_error;
    write_route(destination, 32'(mask), error);
    read_error = 1'b1;
    for (int attempt = 0; attempt < 8 && read_error; attempt++) begin
      apb_read(ADDRESS_ROUTE + 12'(4 * destination), value, read_error);
    end
    if (value !== (error ? 32'hFF : 32'(mask))) begin
      fail($sformatf("ROUTE[%0d] reads %h after a write that reported pslverr %0d", destination, value, error));
    end
    apb_read(ADDRESS_ROUTE + 12'(4 * 20), value, read_error);
    if (value !== 32'hFF) begin
      fail($sformatf("ROUTE[20] reads %h; the write during the core reset took effect", value));
    end
    $display("cycle %0d: route write right after the reset reported pslverr %0d", cycle, error);
  endtask

  // Reset the APB side mid-access
  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    logic [31:0] table_value [64];

    for (int link = 0; link < LINKS; link++) begin
      feed_mode[link] = FEED_OBEY;
      feed_delay[link] = 1 + random_below(16);
      feed_gap[link] = 12;
    end
    destination_low = 0;
    destination_count = 40;
    for (int destination = 0; destination < 64; destination++) begin
      table_value[destination] = 32'hFF;
    end
    for (int destination = 40; destination < 48; destination++) begin
      table_value[destination] = 32'(1 << (destination - 40)) | 32'h80;
      set_route(destination, int'(table_value[destination]));
    end

    for (int pulse = 0; pulse < 3; pulse++) begin
      // Abandon an access
      @(negedge apb_clk);
      apb_busy = 1'b1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = pulse != 1;
      apb_paddr = pulse != 1 ? ADDRESS_ROUTE + 12'(4 * 63) : ADDRESS_CELLS_RECEIVED;
      apb_pwdata = 32'h55;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      repeat (pulse) @(negedge apb_clk);
      if (pulse == 2) begin
        #1.3;
        apb_rst_n = 1'b0;
        #0.35;
        apb_rst_n = 1'b1;
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end else begin
        apb_rst_n = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (2) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
      apb_busy = 1'b0;
      $display("cycle %0d: APB reset %0d during an access", cycle, pulse);

      // Access right after the reset
      apb_read(ADDRESS_ROUTE + 12'(4 * (40 + pulse)), value, error);
      if (error || value !== table_value[40 + pulse]) begin
        fail($sformatf("first access after APB reset %0d read ROUTE[%0d] = %h with pslverr %0d", pulse,
                       40 + pulse, value, error));
      end
      expect_read(ADDRESS_STATUS, 32'h1, 1'b0);
      wait_cycles(100);
    end

    // A core access abandoned at an APB reset in its second wait state, with
    // the next access started at once, during the reset: the next access
    // must get its own full handshake, not the abandoned access's answer.
    for (int variant = 0; variant < 2; variant++) begin
      apb_abandon_then_access(variant == 1, table_value);
      expect_read(ADDRESS_STATUS, 32'h1, 1'b0);
      wait_cycles(100);
    end

    // Read back the route table
    for (int destination = 0; destination < 64; destination++) begin
      apb_read(ADDRESS_ROUTE + 12'(4 * destination), value, error);
      if (destination == 63) begin
        if (error || (value !== 32'hFF && value !== 32'h55)) begin
          fail($sformatf("ROUTE[63] reads %h after its write was abandoned", value));
        end
      end else if (error || value !== table_value[destination]) begin
        fail($sformatf("ROUTE[%0d] reads %h after the APB resets, expected %h", destination, value,
                       table_value[destination]));
      end
    end
    $display("cycle %0d: route table intact after the APB resets", cycle);
  endtask

  // Abandon a core access at an APB reset that falls in its second wait
  // state and start the next access right after, during the reset: a read
  // of ROUTE[44] after an abandoned CELLS_SENT read, held over a 0.35 ns
  // pulse, or a write of ROUTE[45] after an abandoned ROUTE[63] write, held
  // over a reset of two periods.
  task automatic apb_abandon_then_access(input bit write, ref logic [31:0] table_value [64]);
    int waits;
    int entry;
    logic [31:0] value;
    logic [31:0] written;
    bit error;
    entry = write ? 45 : 44;
    written = 32'hA7;
    while (apb_busy) begin
      @(apb_served);
    end
    apb_busy = 1'b1;
    // Setup phase of the abandoned access, sampled at E0
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = write ? ADDRESS_ROUTE + 12'(4 * 63) : ADDRESS_CELLS_SENT;
    apb_pwdata = 32'h55;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    // E1 is the first wait state; the reset falls before E2 and the master
    // ends its access there
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!write) begin
      #0.35;
      apb_rst_n = 1'b1;
    end
    // Setup phase of the next access, sampled at E3
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = ADDRESS_ROUTE + 12'(4 * entry);
    apb_pwdata = write ? written : 32'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    if (write) begin
      apb_rst_n = 1'b1;
    end
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge apb_clk);
      waits++;
    end
    value = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    $display("cycle %0d: %s of ROUTE[%0d] started during an APB reset took %0d wait states", cycle,
             write ? "write" : "read", entry, waits);
    if (waits == APB_TIMEOUT || error || waits < 3) begin
      fail($sformatf("%s of ROUTE[%0d] after an abandoned access ended after %0d wait states with pslverr %0d",
                     write ? "write" : "read", entry, waits, error));
    end
    if (write) begin
      table_value[entry] = written;
      expect_read(ADDRESS_ROUTE + 12'(4 * entry), written, 1'b0);
    end else if (value !== table_value[entry]) begin
      fail($sformatf("read of ROUTE[%0d] after an abandoned access returned %h, expected %h", entry, value,
                     table_value[entry]));
    end
  endtask

  // Send mixed random traffic
  task automatic test_random();
    int change_at [LINKS];
    int duration;
    random_state = random_state ^ (64'(seed) * 64'h632BE59BD9B4E019);
    tick_base = random_below(4096);
    cut_percent = 3;
    early_percent = 30;
    destination_low = 16;
    destination_count = 16;
    for (int link = 0; link < LINKS; link++) begin
      feed_mode[link] = FEED_OBEY;
      feed_delay[link] = 1 + random_below(16);
      feed_gap[link] = random_below(3) == 0 ? 0 : random_below(40);
      change_at[link] = 0;
    end
    fork
      begin
        for (int destination = 0; destination < 16; destination++) begin
          set_route(destination, destination == 3 ? 0 : random_below(256) | 1 << random_below(8));
        end
        destination_low = 0;
        destination_count = 32;
      end
      begin
        duration = 4000;
        for (int step = 0; step < duration; step++) begin
          for (int link = 0; link < LINKS; link++) begin
            if (cycle >= change_at[link]) begin
              random_egress_fill(link);
              change_at[link] = cycle + 20 + random_below(180);
            end
          end
          if (seed == 2 && step == 1500) begin
            $display("cycle %0d: every egress link stopped, links 0 to 3 ignore the fill level", cycle);
            for (int link = 0; link < LINKS; link++) begin
              feed_mode[link] = link < 4 ? FEED_STREAM : feed_mode[link];
              feed_gap[link] = link < 4 ? 0 : feed_gap[link];
              set_egress_fill(link, FILL_STOP);
              change_at[link] = cycle + 700;
            end
          end
          if (seed == 2 && step == 2200) begin
            for (int link = 0; link < 4; link++) begin
              feed_mode[link] = FEED_OBEY;
            end
          end
          if (step == 3000) begin
            set_route(20, 8'h81);
          end
          wait_cycles(1);
        end
      end
    join
  endtask

  task automatic random_egress_fill(int link);
    int choice;
    choice = random_below(100);
    if (choice < 15) begin
      set_egress_fill(link, FILL_STOP);
    end else if (choice < 20) begin
      set_egress_fill(link, 14);
    end else begin
      set_egress_fill(link, random_below(9));
    end
  endtask

  // Select and run the test
  initial begin
    #1;
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    start_up();
    if (test == "workload") test_workload();
    else if (test == "latency") test_latency();
    else if (test == "hotspot") test_hotspot();
    else if (test == "stop") test_stop();
    else if (test == "route") test_route();
    else if (test == "framing") test_framing();
    else if (test == "wrap") test_wrap();
    else if (test == "core_reset") test_core_reset();
    else if (test == "apb_reset") test_apb_reset();
    else if (test == "random") test_random();
    else begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
    drain_and_finish();
  end

  // Stop a hung run
  initial begin
    #1;
    #((MAX_CYCLES - 100) * period_ns);
    $display("BENCH FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
