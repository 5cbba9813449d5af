// Oleron-VPU top-level testbench, replaying the model's cases from tests/cases

`timescale 1ns/1ps

module oleron_tb;
  import oleron_pkg::*;

  localparam int DISP_MAX = 8192;
  localparam int STORE_MAX = 32768;
  localparam int SEGMENT_FIELDS = 16;
  localparam int SEGMENT_MAX = 256;
  localparam int RATE_MAX = 64;
  localparam int STALL_LIMIT = 3000;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  localparam logic [31:0] MINIMUM_RESET = 32'h0000_FFFF;
  localparam logic [47:0] MASK48 = 48'hFFFF_FFFF_FFFF;
  localparam string OUTPUT_NAMES [5] = '{"disp_ready", "cmpl_valid", "ld_ready", "ld_credit", "st_valid"};

  // The synchronizer may take a fall of rst_n this close before an edge one edge
  // late. A zero-delay simulation never does, so the window only widens the rule.
  localparam real RESET_SETUP_NS = 0.05;

  // segment fields, with the fall of rst_n before an edge (ps) in the upper half of
  // F_RESET_LENGTH. F_FLAGS holds the flags in bits 7:0, the load's start delay in
  // 15:8 and a rate segment's limit in hundredths of a percent in 31:16.
  localparam int F_DISP_START = 0;
  localparam int F_DISP_COUNT = 1;
  localparam int F_STORE_START = 2;
  localparam int F_STORE_COUNT = 3;
  localparam int F_LOAD_BEATS = 4;
  localparam int F_LOAD_SEED = 5;
  localparam int F_LOAD_MODE = 6;
  localparam int F_RESET_LENGTH = 7;
  localparam int F_ABORT = 8;
  localparam int F_ABORT_VALUE = 9;
  localparam int F_DISP_GAP = 10;
  localparam int F_CMPL_STALL = 11;
  localparam int F_LOAD_GAP = 12;
  localparam int F_CREDIT_DELAY = 13;
  localparam int F_LSU_RESET = 14;
  localparam int F_FLAGS = 15;

  localparam int ABORT_NONE = 0;
  localparam int ABORT_CYCLES = 1;
  localparam int ABORT_LOAD_BEATS = 2;
  localparam int ABORT_STORE_BEATS = 3;
  localparam int ABORT_COMPLETIONS = 4;

  localparam logic [2:0] STREAM_STORE = 3'd4;

  // ports
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic disp_valid;
  logic disp_ready;
  logic [127:0] disp_data;
  logic cmpl_valid;
  logic cmpl_ready;
  logic [63:0] cmpl_data;
  logic ld_valid;
  logic ld_ready;
  logic [255:0] ld_data;
  logic ld_credit;
  logic st_valid;
  logic st_ready;
  logic [255:0] st_data;
  logic st_credit;

  // The bench sees the flow-control outputs only once the power-up reset has acted,
  // because before that they come from the start state.
  logic disp_ready_pin;
  logic cmpl_valid_pin;
  logic ld_ready_pin;
  logic ld_credit_pin;
  logic st_valid_pin;
  bit reset_acted;

  assign disp_ready = disp_ready_pin && reset_acted;
  assign cmpl_valid = cmpl_valid_pin && reset_acted;
  assign ld_ready = ld_ready_pin && reset_acted;
  assign ld_credit = ld_credit_pin && reset_acted;
  assign st_valid = st_valid_pin && reset_acted;

  oleron_vpu dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready_pin),
    .disp_data(disp_data),
    .cmpl_valid(cmpl_valid_pin),
    .cmpl_ready(cmpl_ready),
    .cmpl_data(cmpl_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready_pin),
    .ld_data(ld_data),
    .ld_credit(ld_credit_pin),
    .st_valid(st_valid_pin),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_credit(st_credit)
  );

  // case data
  // A store line holds, from the top, the value that each element may hold instead
  // after a reset cut an instruction and the mask of those elements, then the known
  // mask and the data.
  logic [127:0] disp_mem [DISP_MAX];
  logic [127:0] cmpl_mem [DISP_MAX];
  logic [527:0] store_mem [STORE_MAX];
  logic [31:0] segment_mem [SEGMENT_MAX * SEGMENT_FIELDS];

  string test_name;
  int unsigned seed;
  real period_ns;
  int errors;
  longint cycle;
  bit finished;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // random numbers, one generator per driver so that they stay independent
  function automatic logic [31:0] step_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref logic [31:0] state, input int unsigned percent);
    logic [31:0] value;
    value = step_random(state);
    return (value % 100) < percent;
  endfunction

  // load data, the same function as the model's
  function automatic logic [31:0] mix32(logic [31:0] value);
    value ^= value >> 16;
    value = value * 32'h85EB_CA6B;
    value ^= value >> 13;
    value = value * 32'hC2B2_AE35;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic logic [31:0] load_element(logic [31:0] data_seed, logic [31:0] mode,
                                               logic [31:0] beat, logic [31:0] lane);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] sign;
    logic [31:0] fraction;
    logic [31:0] kind;
    logic [31:0] exponent;
    first = mix32(data_seed + (beat * 8 + lane) * 32'h9E37_79B9);
    second = mix32(first ^ 32'h5BD1_E995);
    if (mode == 0) begin
      return first;
    end
    sign = first & 32'h8000_0000;
    fraction = first & 32'h007F_FFFF;
    kind = second & 15;
    if (mode == 1) begin
      if (kind < 12) begin
        kind = 0;
      end else if (kind == 12) begin
        kind = 9;
      end else if (kind == 13) begin
        kind = 10;
      end else begin
        kind = 11;
      end
    end
    if (kind <= 8) begin
      exponent = 119 + (second >> 4) % 17;
      return sign | (exponent << 23) | fraction;
    end
    if (kind == 9) begin
      return sign;
    end
    if (kind == 10) begin
      return sign | ((fraction != 0) ? fraction : 32'd1);
    end
    if (kind == 11 || kind == 12) begin
      exponent = ((second >> 4) & 1) != 0 ? 1 + (second >> 5) % 10 : 245 + (second >> 5) % 10;
      return sign | (exponent << 23) | fraction;
    end
    if (kind == 13) begin
      return sign | 32'h7F80_0000;
    end
    if (kind == 14) begin
      return sign | 32'h7FC0_0000 | (fraction & 32'h003F_FFFF);
    end
    return sign | 32'h7F80_0000 | (fraction & 32'h003F_FFFF) | 32'd1;
  endfunction

  function automatic logic [255:0] load_beat(logic [31:0] data_seed, logic [31:0] mode,
                                             logic [31:0] beat);
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[32 * lane +: 32] = load_element(data_seed, mode, beat, lane);
    end
    return data;
  endfunction

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 10 && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  // segment state
  int segment;
  int checked_segment;
  logic [31:0] field [SEGMENT_FIELDS];
  bit running;
  longint segment_start;

  // The dispatch pointers move to the next segment while its reset is still on, and
  // the checkers' pointers only at the release, so that late packets and beats of an
  // aborted segment are still checked against it.
  int disp_next;
  int disp_end;
  logic [31:0] disp_gap;
  bit disp_enable;
  int cmpl_next;
  int cmpl_end;
  int cmpl_base;
  logic [31:0] cmpl_stall;
  int store_next;
  int store_end;
  int store_base;
  int store_taken;
  int load_sent;
  int load_total;
  logic [31:0] load_seed;
  logic [31:0] load_mode;
  logic [31:0] load_gap;
  longint load_start;
  bit junk_credits;
  bit load_turnaround;
  int accepted_dispatches;
  bit closed_before_reset;
  int store_base_received;
  longint lsu_release_cycle;

  // counter references
  // A counter read offered at edge E counts the events at edges before E, and a preset
  // or clear offered at edge P stands for every event before P. The bench numbers an
  // event by the edge at which it samples it and sees a packet first one edge after
  // its offer, so a read first seen in cycle c after a preset first seen in cycle p
  // covers the events sampled in cycles p - 1 to c - 2. After a reset the reference is
  // a range, because the internal reset ends between the rises of rst_n and ld_ready.
  longint accepted_total;
  longint disp_stalls;
  longint cmpl_stalls;
  longint events_current [4];
  longint events_previous [4];
  logic [47:0] preset_value;
  longint preset_early;
  longint preset_late;
  longint base_low [4];
  longint base_high [4];
  bit reset_base_pending;

  // throughput
  bit rate_enable;
  int rate_count [5];
  longint rate_time [5][RATE_MAX];

  // dispatch driver
  logic [31:0] disp_random;

  always @(posedge clk) begin
    if (disp_valid && disp_ready) begin
      accepted_dispatches++;
    end
    if (!disp_enable) begin
      disp_valid <= 1'b0;
    end else begin
      int next;
      next = disp_next;
      if (disp_valid && disp_ready) begin
        next = disp_next + 1;
        disp_next <= next;
      end
      if (disp_valid && !disp_ready) begin
        disp_valid <= 1'b1;
      end else if (next < disp_end && !chance(disp_random, disp_gap)) begin
        disp_valid <= 1'b1;
        disp_data <= disp_mem[next];
      end else begin
        disp_valid <= 1'b0;
      end
    end
  end

  // completion checker
  logic [31:0] cmpl_random;
  bit cmpl_offered;
  longint cmpl_offer_cycle;
  longint offer_previous [4];
  logic [63:0] cmpl_held;
  bit cmpl_stalled;

  function automatic longint event_count(int index);
    case (index)
      1: return accepted_total;
      2: return disp_stalls;
      3: return cmpl_stalls;
      default: return cycle;
    endcase
  endfunction

  task automatic check_counter(int index, logic [47:0] value, int position);
    longint low;
    longint high;
    logic [47:0] distance;
    if (index == 0) begin
      distance = value - preset_value;
      low = cmpl_offer_cycle - preset_late;
      high = cmpl_offer_cycle - preset_early;
    end else begin
      distance = value;
      low = offer_previous[index] - base_high[index];
      high = offer_previous[index] - base_low[index];
    end
    if (low < 0) begin
      low = 0;
    end
    if (longint'(distance) < low || longint'(distance) > high) begin
      if (low == high) begin
        fail($sformatf("completion %0d: counter %0d read %h, expected %h",
                       position, index, value, ((index == 0) ? preset_value : 48'h0) + 48'(low)));
      end else begin
        fail($sformatf("completion %0d: counter %0d read %h, expected %0d to %0d above %h",
                       position, index, value, low, high, (index == 0) ? preset_value : 48'h0));
      end
    end
  endtask

  always @(posedge clk) begin
    for (int index = 1; index < 4; index++) begin
      events_previous[index] = events_current[index];
      events_current[index] = event_count(index);
    end
    if (disp_valid && !disp_ready) begin
      disp_stalls++;
    end
    if (cmpl_valid && !cmpl_ready) begin
      cmpl_stalls++;
    end

    if (!rst_n || !rst_previous) begin
      cmpl_offered = 1'b0;
    end
    if (cmpl_valid) begin
      if (cmpl_stalled && cmpl_data != cmpl_held) begin
        fail($sformatf("cmpl_data changed from %h to %h while stalled", cmpl_held, cmpl_data));
      end
      if (!cmpl_offered) begin
        cmpl_offered = 1'b1;
        cmpl_offer_cycle = cycle;
        for (int index = 1; index < 4; index++) begin
          offer_previous[index] = events_previous[index];
        end
      end
      cmpl_held <= cmpl_data;
      cmpl_stalled <= !cmpl_ready;
    end else begin
      cmpl_stalled <= 1'b0;
      if (cmpl_stalled && rst_n && rst_previous) begin
        fail("cmpl_valid dropped before the packet was accepted");
      end
    end

    if (cmpl_valid && cmpl_ready) begin
      logic [127:0] expected;
      logic [3:0] kind;
      logic [3:0] event_bits;
      logic [7:0] stream;
      int position;
      position = cmpl_next - cmpl_base;
      expected = cmpl_mem[cmpl_next];
      kind = expected[127:124];
      event_bits = expected[123:120];
      stream = expected[119:112];
      if (cmpl_next >= cmpl_end) begin
        fail($sformatf("segment %0d: unexpected completion %h", segment, cmpl_data));
      end else begin
        if (kind == 0 && cmpl_data != expected[63:0]) begin
          fail($sformatf("segment %0d completion %0d (dispatch word %0d): expected %h, seen %h",
                         segment, position, cmpl_next, expected[63:0], cmpl_data));
        end
        if (kind != 0) begin
          if (cmpl_data[63:48] != expected[63:48]) begin
            fail($sformatf("segment %0d completion %0d (dispatch word %0d): header expected %h, seen %h",
                           segment, position, cmpl_next, expected[63:48], cmpl_data[63:48]));
          end
          check_counter(kind - 1, cmpl_data[47:0], cmpl_next);
        end

        // A store's completion line gives the index of its last beat in bits 79:64
        // and its beat count in bits 95:80. Beats taken at this same edge do not count.
        if (stream[2:0] == STREAM_STORE) begin
          int last_beat;
          int beats;
          int taken;
          last_beat = int'(expected[79:64]);
          beats = int'(expected[95:80]);
          if (store_taken <= last_beat) begin
            taken = store_taken - (last_beat + 1 - beats);
            if (taken < 0) begin
              taken = 0;
            end
            fail($sformatf("segment %0d completion %0d (dispatch word %0d): store completion taken with %0d of its %0d beats taken by the load/store unit (last beat %0d of the case)",
                           checked_segment, position, cmpl_next, taken, beats, last_beat));
          end
        end

        // presets and clears act at the edge that first offered the packet
        if (event_bits[0] && cmpl_data[55:52] == 4'd0) begin
          preset_value = expected[111:64];
          preset_early = cmpl_offer_cycle;
          preset_late = cmpl_offer_cycle;
        end
        if (event_bits[1] && cmpl_data[55:52] == 4'd0) begin
          for (int index = 1; index < 4; index++) begin
            base_low[index] = offer_previous[index];
            base_high[index] = offer_previous[index];
          end
        end

        if (rate_enable && stream[3] && stream[2:0] != 0 && rate_count[stream[2:0]] < RATE_MAX) begin
          rate_time[stream[2:0]][rate_count[stream[2:0]]] = cmpl_offer_cycle;
          rate_count[stream[2:0]]++;
        end
      end
      cmpl_next++;
      accepted_total++;
      cmpl_offered = 1'b0;
    end

    cmpl_ready <= !chance(cmpl_random, cmpl_stall);
  end

  // load side of the load/store unit
  // The rate script alone sets load_pause. At that beat of a rate segment the unit
  // waits until Oleron has drained its load buffer and returned every credit, then
  // for load_bubble more cycles, so that the load stream sees exactly that bubble.
  logic [31:0] load_random;
  int load_credits;
  bit link_up;
  int load_pause;
  int load_bubble;
  int pause_state;
  int pause_wait;
  bit load_link_up;
  longint load_rise_cycle;
  int rise_credits;

  always @(posedge clk) begin
    int credits;
    int usable;
    bit hold;
    credits = load_credits;
    if (ld_credit && !ld_ready) begin
      fail("ld_credit while ld_ready is low");
    end

    // every credit back soon after the link comes up
    if (ld_ready && !load_link_up) begin
      load_rise_cycle = cycle;
      rise_credits = 0;
    end
    load_link_up = ld_ready;
    if (ld_credit && ld_ready) begin
      credits++;
      rise_credits++;
    end
    if (ld_ready && cycle == load_rise_cycle + LSB_DEPTH + RESET_CYCLES && rise_credits < LSB_DEPTH) begin
      fail($sformatf("%0d load credits returned in the %0d cycles after ld_ready rose",
                     rise_credits, LSB_DEPTH + RESET_CYCLES));
    end
    if (ld_valid && ld_ready) begin
      credits--;
      load_sent++;
    end
    if (!ld_ready) begin
      credits = 0;
    end
    if (credits > LSB_DEPTH) begin
      fail($sformatf("the load/store unit holds %0d load credits", credits));
    end
    if (credits < 0) begin
      fail("a load beat was sent without a credit");
      credits = 0;
    end
    load_credits = credits;

    // draw the gap every cycle, so that a pause shifts no later draw
    hold = chance(load_random, load_gap);
    if (running && rate_enable && pause_state == 0 && load_sent == load_pause) begin
      pause_state = 1;
    end
    if (pause_state == 1 && credits == LSB_DEPTH) begin
      pause_state = 2;
      pause_wait = load_bubble;
      $display("load beat %0d paused until cycle %0d with the load buffer empty, then %0d more",
               load_sent, cycle, load_bubble);
    end
    if (pause_state == 2 && pause_wait == 0) begin
      pause_state = 3;
    end
    if (pause_state == 1 || pause_state == 2) begin
      hold = 1'b1;
    end
    if (pause_state == 2) begin
      pause_wait--;
    end

    // With the turn-around on, a credit captured at this edge is spent from the next.
    usable = credits;
    if (load_turnaround && ld_credit && ld_ready) begin
      usable--;
    end
    if (running && ld_ready && usable > 0 && load_sent < load_total && !hold
        && cycle >= load_start) begin
      ld_valid <= 1'b1;
      ld_data <= load_beat(load_seed, load_mode, load_sent);
    end else begin
      ld_valid <= 1'b0;
      ld_data <= '0;
    end
  end

  // store side of the load/store unit
  // Every beat is taken, and its credit goes back in the same cycle or the next. When
  // the previous beat's credit is already due in this cycle, this one takes the next.
  logic [31:0] store_random;
  int store_held;
  int return_ready;
  bit credit_due;
  int store_received;
  bit lsu_up;
  logic [31:0] credit_delay;

  always @(posedge clk) begin
    bit was_up;
    bit credit_now;
    was_up = link_up;
    link_up <= ld_ready && st_ready;
    credit_now = credit_due;
    credit_due = 1'b0;

    if (st_credit && ld_ready && was_up) begin
      store_held++;
    end

    // A beat offered in the edge that starts a reset of both is simply dropped.
    if (st_valid && !st_ready && rst_n && rst_previous) begin
      fail("st_valid while st_ready is low");
    end
    if (st_valid && st_ready) begin
      logic [527:0] expected;
      int primary;
      int other;
      store_received++;
      if (!ld_ready) begin
        fail("store beat sent while ld_ready is low");
      end
      if (store_held <= 0) begin
        fail("store beat sent without a store credit");
      end
      store_held--;
      expected = store_mem[store_next];
      if (store_next >= store_end) begin
        fail($sformatf("segment %0d: unexpected store beat %h", segment, st_data));
      end else begin
        primary = 0;
        other = 0;
        for (int lane = 0; lane < 8; lane++) begin
          logic [31:0] seen;
          logic [31:0] first;
          logic [31:0] second;
          seen = st_data[32 * lane +: 32];
          first = expected[32 * lane +: 32];
          second = expected[272 + 32 * lane +: 32];
          if (expected[264 + lane]) begin
            if (seen != first && seen != second) begin
              fail($sformatf("segment %0d store beat %0d (beat %0d of the case) element %0d: expected %h or %h, seen %h",
                             segment, store_next - store_base, store_next, lane, first, second, seen));
            end else if (closed_before_reset && seen != first) begin
              fail($sformatf("segment %0d store beat %0d (beat %0d of the case) element %0d: expected %h from an instruction completed before the reset, seen %h",
                             segment, store_next - store_base, store_next, lane, first, seen));
            end else if (first != second) begin
              primary += (seen == first) ? 1 : 0;
              other += (seen == second) ? 1 : 0;
            end
          end else if (expected[256 + lane] && seen != first) begin
            fail($sformatf("segment %0d store beat %0d (beat %0d of the case) element %0d: expected %h, seen %h",
                           segment, store_next - store_base, store_next, lane, first, seen));
          end
        end

        // one beat holds one element of every lane in one group
        if (primary != 0 && other != 0) begin
          fail($sformatf("segment %0d store beat %0d (beat %0d of the case): %0d lanes keep the value from before the open instruction and %0d hold its result",
                         segment, store_next - store_base, store_next, other, primary));
        end
      end
      store_next++;
      if (credit_now || chance(store_random, credit_delay)) begin
        credit_due = 1'b1;
      end else begin
        credit_now = 1'b1;
      end
    end
    if (store_held > LSB_DEPTH) begin
      fail($sformatf("Oleron holds %0d store credits", store_held));
    end
    store_taken <= store_next;

    // link reset: drop the credits in flight, then return the whole buffer's
    if (!ld_ready || !st_ready) begin
      store_held = 0;
      return_ready = 0;
      credit_now = 1'b0;
      credit_due = 1'b0;
    end else if (!was_up) begin
      return_ready = LSB_DEPTH;
    end

    if (credit_now) begin
      st_credit <= 1'b1;
    end else if (ld_ready && st_ready && return_ready > 0) begin
      st_credit <= 1'b1;
      return_ready--;
    end else if (!ld_ready && !rst_n && !rst_previous && junk_credits && lsu_up) begin
      st_credit <= chance(store_random, 30);
    end else begin
      st_credit <= 1'b0;
    end
  end

  // reset behaviour at the ports
  logic rst_previous;
  int outstanding;
  bit links_up;
  longint release_cycle;
  bit release_pending;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_previous <= rst_n;
    if (rst_n && !rst_previous) begin
      release_cycle = cycle;
      release_pending = 1'b1;
    end
    if (!rst_n) begin
      release_pending = 1'b0;
    end
    if (release_pending) begin
      if (ld_ready && disp_ready) begin
        release_pending = 1'b0;
      end else if (cycle - release_cycle > RESET_CYCLES) begin
        fail($sformatf("ld_ready %b and disp_ready %b %0d cycles after rst_n rose",
                       ld_ready, disp_ready, cycle - release_cycle));
        release_pending = 1'b0;
      end
    end

    // outside reset ld_ready stays up, and the queue takes words while it has room
    if (!rst_n || !rst_previous) begin
      outstanding = 0;
      links_up = 1'b0;
    end else begin
      if (links_up && !ld_ready) begin
        fail("ld_ready fell outside a reset");
      end
      if (links_up && !disp_ready && outstanding < IQ_DEPTH) begin
        fail($sformatf("disp_ready low with %0d instructions in flight", outstanding));
      end
      if (disp_valid && disp_ready) begin
        outstanding++;
      end
      if (cmpl_valid && cmpl_ready) begin
        outstanding--;
      end
      if (outstanding > IQ_DEPTH + TABLE_DEPTH + 2) begin
        fail($sformatf("%0d instructions accepted and not completed", outstanding));
      end
      if (ld_ready && disp_ready) begin
        links_up = 1'b1;
      end
    end

    // the counters start between the release and the rise of ld_ready
    if (reset_base_pending && ld_ready) begin
      reset_base_pending = 1'b0;
      preset_late = cycle + 1;
      for (int index = 1; index < 4; index++) begin
        base_high[index] = event_count(index) + 1;
      end
    end

    // The load/store unit leaves its own reset no later than the rise of ld_ready, or
    // it would miss the load credits that follow.
    if (!lsu_up && rst_n && (ld_ready || cycle >= lsu_release_cycle)) begin
      lsu_up = 1'b1;
      st_ready <= 1'b1;
    end
  end

  // reset timing at the ports
  logic [4:0] port_outputs;
  realtime edge_time;
  logic [4:0] outputs_before;

  assign port_outputs = {st_valid_pin, ld_credit_pin, ld_ready_pin, cmpl_valid_pin, disp_ready_pin};

  function automatic string change_text(logic now);
    return $sformatf("%s at %0.3f ns, %0.3f ns after the edge of clk", now ? "rose" : "fell",
                     $realtime, $realtime - edge_time);
  endfunction

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  // changes only at a rising edge of clk
  always @(port_outputs) begin
    if ($realtime > 0.0 && $realtime != edge_time) begin
      for (int index = 0; index < 5; index++) begin
        if (port_outputs[index] != outputs_before[index]) begin
          fail($sformatf("%s %s", OUTPUT_NAMES[index], change_text(port_outputs[index])));
        end
      end
    end
    outputs_before = port_outputs;
  end

  // Cycle rule. Edges are counted from the fall of rst_n, the first edge after it
  // being 1. The outputs fall at edge 3, so the bench samples them low from edge 4, or
  // from edge 5 when rst_n fell within the synchronizer's setup window. A fall at an
  // edge races that edge's sampling in the simulator, so it is taken as falling inside
  // the window before that edge, which then counts as edge 1.
  realtime fall_time;
  int reset_edges;
  int quiet_edge;
  bit fall_between;

  always @(negedge rst_n) begin
    fall_time = $realtime;
    fall_between = $realtime != edge_time;
    reset_edges = fall_between ? 0 : 1;
    quiet_edge = fall_between ? 4 : 5;
  end

  always @(posedge clk) begin
    reset_edges++;
    if (reset_edges == 1 && $realtime - fall_time < RESET_SETUP_NS && $realtime > fall_time) begin
      quiet_edge = 5;
    end
    if (reset_edges == 1 && fall_between) begin
      $display("rst_n fell at %0.3f ns, %0.3f ns before the edge of cycle %0d",
               fall_time, $realtime - fall_time, cycle);
    end

    // low until the release, so that no transfer is taken in reset
    if (!rst_previous && reset_edges >= quiet_edge && port_outputs != 5'b0) begin
      fail($sformatf("an output is active at edge %0d after rst_n fell at %0.3f ns: disp_ready %b cmpl_valid %b ld_ready %b ld_credit %b st_valid %b",
                     reset_edges, fall_time, port_outputs[0], port_outputs[1], port_outputs[2], port_outputs[3],
                     port_outputs[4]));
    end
  end

  // Assertions and port checks wait until the power-up reset has acted, because the
  // start state is random in gate runs. Four edges with rst_n low: two through the
  // synchronizer, one for the registered reset and one for the logic behind it.
  initial begin
    reset_acted = 1'b0;
    $assertoff;
    repeat (4) begin
      @(posedge clk);
      if (rst_n) begin
        fail("rst_n high before the power-up reset has acted");
      end
    end
    @(negedge clk);
    reset_acted = 1'b1;
    $asserton;
  end

  // sequencing of segments
  task automatic read_segment(int index);
    for (int item = 0; item < SEGMENT_FIELDS; item++) begin
      field[item] = segment_mem[index * SEGMENT_FIELDS + item];
    end
  endtask

  // A segment that keeps the registers follows an aborted one, and its store lines
  // allow the old value or the new one. Once every completion of the aborted segment
  // was taken, no instruction was open at the reset and only the new values may come.
  task automatic start_checkers();
    closed_before_reset = field[F_FLAGS][3] && cmpl_next >= cmpl_end;
    checked_segment = segment;
    cmpl_next = int'(field[F_DISP_START]);
    cmpl_base = cmpl_next;
    cmpl_end = cmpl_next + int'(field[F_DISP_COUNT]);
    store_next = int'(field[F_STORE_START]);
    store_base = store_next;
    store_end = store_next + int'(field[F_STORE_COUNT]);
    load_sent = 0;
    load_total = int'(field[F_LOAD_BEATS]);
    load_seed = field[F_LOAD_SEED];
    load_mode = field[F_LOAD_MODE];
    load_gap = field[F_LOAD_GAP];
    load_start = cycle + longint'(field[F_FLAGS][15:8]);
    cmpl_stall = field[F_CMPL_STALL];
    credit_delay = field[F_CREDIT_DELAY];
    junk_credits = field[F_FLAGS][0];
    rate_enable = field[F_FLAGS][1];
    load_turnaround = field[F_FLAGS][2];
    for (int stream = 0; stream < 5; stream++) begin
      rate_count[stream] = 0;
    end
    segment_start = cycle;
  endtask

  task automatic start_dispatch();
    disp_next = int'(field[F_DISP_START]);
    disp_end = disp_next + int'(field[F_DISP_COUNT]);
    disp_gap = field[F_DISP_GAP];
  endtask

  // A fall between edges comes offset_ps before the next edge, and the reset then
  // lasts one edge longer, so that rst_n is low for at least length cycles. The
  // load/store unit enters its reset with a fall at an edge, and after a fall between
  // edges at the next edge, or half way to it with flag bit 4.
  task automatic apply_reset(int length, int offset_ps);
    int edges;
    int last;
    bit lsu_at_fall;
    running = 1'b0;
    disp_enable = 1'b0;
    edges = 0;
    last = length;
    lsu_at_fall = field[F_LSU_RESET] != 0 && field[F_FLAGS][4] && offset_ps > 0;
    if (offset_ps > 0) begin
      #(period_ns - real'(offset_ps) / 1000.0);
      rst_n = 1'b0;
      if (lsu_at_fall) begin
        #(real'(offset_ps) / 2000.0);
        lsu_up = 1'b0;
        st_ready = 1'b0;
      end
      @(posedge clk);
      edges = 1;
      last = length + 1;
    end else begin
      rst_n <= 1'b0;
    end
    if (field[F_LSU_RESET] != 0 && !lsu_at_fall) begin
      lsu_up = 1'b0;
      st_ready <= 1'b0;
    end

    // new words only from the edge at which disp_ready must be seen low
    while (edges < quiet_edge - 1) begin
      @(posedge clk);
      edges++;
    end
    start_dispatch();
    disp_enable = 1'b1;
    while (edges < last) begin
      @(posedge clk);
      edges++;
    end
    rst_n <= 1'b1;
    lsu_release_cycle = cycle + longint'(field[F_LSU_RESET]) - 1;
    preset_value = '0;
    preset_early = cycle + 1;
    preset_late = cycle + 2 * RESET_CYCLES;
    for (int index = 1; index < 4; index++) begin
      base_low[index] = event_count(index) - 1;
      base_high[index] = event_count(index) + 2 * RESET_CYCLES;
    end
    reset_base_pending = 1'b1;
  endtask

  function automatic bit segment_done();
    return cmpl_next >= cmpl_end && store_next >= store_end && load_sent >= load_total
      && disp_next >= disp_end;
  endfunction

  function automatic bit abort_reached();
    case (int'(field[F_ABORT]))
      ABORT_CYCLES: return cycle - segment_start >= longint'(field[F_ABORT_VALUE]);
      ABORT_LOAD_BEATS: return load_sent >= int'(field[F_ABORT_VALUE]);
      ABORT_STORE_BEATS: return store_received - store_base_received >= int'(field[F_ABORT_VALUE]);
      ABORT_COMPLETIONS: return cmpl_next - cmpl_base >= int'(field[F_ABORT_VALUE]);
      default: return 1'b0;
    endcase
  endfunction

  task automatic report_rates();
    real best;
    int limit;
    best = 0.0;
    for (int stream = 1; stream < 5; stream++) begin
      int count;
      int first;
      int last;
      real rate;
      count = rate_count[stream];
      if (count >= 4) begin
        first = count / 4;
        last = count - 1 - count / 8;
        rate = 100.0 * 32.0 * real'(last - first) / real'(rate_time[stream][last] - rate_time[stream][first]);
        $display("rate segment %0d stream %0d: %0d instructions from cycle %0d to %0d, %0.2f pct",
                 segment, stream, last - first, rate_time[stream][first], rate_time[stream][last], rate);
        if (rate > best) begin
          best = rate;
        end
      end
    end
    $display("rate segment %0d busiest %0.2f pct", segment, best);
    if (test_name == "workload") begin
      $display("FIGURE chain_rate_pct %0.2f", best);
    end

    // The rate is rounded to two decimals like the limit, so that 32 cycles of work
    // in 34 (94.1176) meets a limit of 94.12.
    limit = int'(field[F_FLAGS][31:16]);
    if (limit != 0 && $rtoi(best * 100.0 + 0.5) < limit) begin
      fail($sformatf("segment %0d: busiest stream at %0.2f pct of one instruction per 32 cycles, below %0d.%02d",
                     segment, best, limit / 100, limit % 100));
    end
  endtask

  task automatic wait_idle_credits();
    int waited;
    waited = 0;
    while (load_credits != LSB_DEPTH && waited < 64) begin
      @(posedge clk);
      waited++;
    end
    if (load_credits != LSB_DEPTH) begin
      fail($sformatf("segment %0d: %0d of %0d load credits back at the load/store unit when idle",
                     segment, load_credits, LSB_DEPTH));
    end
  endtask

  longint progress_cycle;
  longint progress_mark;

  function automatic longint progress_count();
    return longint'(accepted_dispatches) + accepted_total + longint'(store_received) + longint'(load_sent);
  endfunction

  initial begin
    int length;
    int aborted;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random1";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    disp_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    cmpl_random = 32'h2345_6789 ^ (seed * 32'h85EB_CA6B);
    load_random = 32'h3456_789A ^ (seed * 32'hC2B2_AE35);
    store_random = 32'h4567_89AB ^ (seed * 32'h27D4_EB2F);
    for (int index = 0; index < SEGMENT_MAX * SEGMENT_FIELDS; index++) begin
      segment_mem[index] = END_MARK;
    end
    $readmemh({"tests/cases/", test_name, ".seg.hex"}, segment_mem);
    $readmemh({"tests/cases/", test_name, ".disp.hex"}, disp_mem);
    $readmemh({"tests/cases/", test_name, ".cmpl.hex"}, cmpl_mem);
    $readmemh({"tests/cases/", test_name, ".store.hex"}, store_mem);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    rst_n <= 1'b0;
    rst_previous <= 1'b0;
    disp_valid <= 1'b0;
    disp_data <= '0;
    cmpl_ready <= 1'b0;
    ld_valid <= 1'b0;
    ld_data <= '0;
    st_ready <= 1'b0;
    st_credit <= 1'b0;
    cycle <= 0;

    // every bench variable starts known, because gate runs fill the rest at random
    errors = 0;
    finished = 1'b0;
    checked_segment = 0;
    accepted_dispatches = 0;
    closed_before_reset = 1'b0;
    accepted_total = 0;
    disp_stalls = 0;
    cmpl_stalls = 0;
    disp_next = 0;
    disp_end = 0;
    disp_gap = 0;
    cmpl_next = 0;
    cmpl_end = 0;
    cmpl_base = 0;
    cmpl_stall = 0;
    cmpl_offer_cycle = 0;
    cmpl_held = '0;
    store_next = 0;
    store_end = 0;
    store_base = 0;
    store_base_received = 0;
    store_received = 0;
    store_taken = 0;
    store_held = 0;
    credit_delay = 0;
    credit_due = 1'b0;
    return_ready = 0;
    lsu_up = 1'b0;
    lsu_release_cycle = 0;
    load_sent = 0;
    load_total = 0;
    load_seed = 0;
    load_mode = 0;
    load_gap = 0;
    load_start = 0;
    load_credits = 0;
    load_link_up = 1'b0;
    load_rise_cycle = 0;
    rise_credits = 0;
    pause_state = 0;
    pause_wait = 0;
    if (!$value$plusargs("load_pause=%d", load_pause)) begin
      load_pause = -1;
    end
    if (!$value$plusargs("load_bubble=%d", load_bubble)) begin
      load_bubble = 0;
    end
    junk_credits = 1'b0;
    load_turnaround = 1'b0;
    rate_enable = 1'b0;
    for (int stream = 0; stream < 5; stream++) begin
      rate_count[stream] = 0;
    end
    preset_value = '0;
    preset_early = 0;
    preset_late = 0;
    for (int index = 0; index < 4; index++) begin
      base_low[index] = 0;
      base_high[index] = 0;
      events_current[index] = 0;
      events_previous[index] = 0;
      offer_previous[index] = 0;
    end
    reset_base_pending = 1'b0;
    release_cycle = 0;
    release_pending = 1'b0;
    edge_time = 0.0;
    fall_time = 0.0;
    fall_between = 1'b0;
    reset_edges = 0;
    quiet_edge = 4;
    outstanding = 0;
    links_up = 1'b0;
    segment_start = 0;
    running = 1'b0;
    disp_enable = 1'b0;
    link_up = 1'b0;
    cmpl_offered = 1'b0;
    cmpl_stalled = 1'b0;
    aborted = 0;

    for (segment = 0; segment < SEGMENT_MAX; segment++) begin
      read_segment(segment);
      if (field[F_DISP_COUNT] == END_MARK) begin
        break;
      end
      length = (field[F_RESET_LENGTH][15:0] == MINIMUM_RESET[15:0]) ? RESET_CYCLES
        : int'(field[F_RESET_LENGTH][15:0]);
      if (length > 0) begin
        apply_reset(length, int'(field[F_RESET_LENGTH][31:16]));
      end else begin
        if (aborted != 0) begin
          fail("segment after an abort has no reset");
        end
        start_dispatch();
        disp_enable = 1'b1;
      end
      start_checkers();
      store_base_received = store_received;
      running = 1'b1;
      aborted = 0;
      progress_cycle = cycle;
      progress_mark = progress_count();

      forever begin
        @(posedge clk);
        if (progress_count() != progress_mark) begin
          progress_mark = progress_count();
          progress_cycle = cycle;
        end
        if (field[F_ABORT] != ABORT_NONE && abort_reached()) begin
          aborted = 1;
          $display("segment %0d reset after %0d cycles: %0d of %0d completions, %0d of %0d store beats, %0d of %0d load beats",
                   segment, cycle - segment_start, cmpl_next - cmpl_base, cmpl_end - cmpl_base,
                   store_next - store_base, store_end - store_base, load_sent, load_total);
          break;
        end
        if (segment_done()) begin
          break;
        end
        if (cycle - progress_cycle > STALL_LIMIT) begin
          $display("ERROR cycle %0d: segment %0d hangs: dispatched %0d of %0d, completions %0d of %0d, store beats %0d of %0d, load beats %0d of %0d, load credits %0d, store credits %0d",
                   cycle, segment, disp_next - int'(field[F_DISP_START]), field[F_DISP_COUNT],
                   cmpl_next - cmpl_base, cmpl_end - cmpl_base, store_next - store_base,
                   store_end - store_base, load_sent, load_total, load_credits, store_held);
          finished = 1'b1;
          $display("BENCH FAIL (watchdog)");
          $finish;
        end
      end

      if (aborted == 0) begin
        if (rate_enable) begin
          report_rates();
        end
        wait_idle_credits();
        $display("segment %0d done at cycle %0d: %0d completions, %0d store beats, %0d load beats",
                 segment, cycle, cmpl_end - cmpl_base, store_end - store_base, load_total);
      end
    end

    if (segment_mem[F_DISP_COUNT] == END_MARK) begin
      fail($sformatf("no segment in tests/cases/%s.seg.hex", test_name));
    end

    // nothing more may come out
    running = 1'b0;
    disp_enable = 1'b0;
    repeat (40) @(posedge clk);
    if (aborted != 0) begin
      fail("the case ends in an abort");
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog on simulated time, for a clock that stops
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 400000;
    end
    #1.0;
    #(period_ns * real'(limit));
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR: watchdog after %0d cycles", limit);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

endmodule
