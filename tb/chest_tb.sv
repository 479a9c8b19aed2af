`timescale 1ns/1ps

module chest_tb;

  localparam integer READY_LIMIT = 15000;
  localparam integer MAX_TONES = 16384;
  localparam integer MAX_WORDS = 8192;
  localparam integer MAX_BEATS = 1024;
  localparam integer MAX_TAGS = 64;
  localparam integer MAX_CHECKS = 256;
  localparam integer MAX_POLLS = 4096;
  localparam integer OWN_TAG = 32;

  localparam [11:0] ID = 12'h000;
  localparam [11:0] PARAMETERS = 12'h004;
  localparam [11:0] CONTROL = 12'h008;
  localparam [11:0] TAP_WINDOW = 12'h00C;
  localparam [11:0] SCALE_INVERSE = 12'h010;
  localparam [11:0] SCALE_FORWARD = 12'h014;
  localparam [11:0] STATUS = 12'h018;
  localparam [11:0] PPDU_COUNT = 12'h01C;
  localparam [11:0] LAST_LATENCY = 12'h020;
  localparam [11:0] LATENCY_LIMIT = 12'h024;

  localparam [31:0] ID_VALUE = 32'h4348_4531;
  localparam [31:0] TAP_WINDOW_RESET = 32'h0040_01F0;
  localparam [31:0] SCALE_INVERSE_RESET = 32'h0000_01FF;
  localparam [31:0] SCALE_FORWARD_RESET = 32'h0000_0000;
  localparam [63:0] DEFAULT_CONFIG = 64'h0000_01FF_0040_01F0;
  localparam [31:0] LATENCY_LIMIT_RESET = 32'd15000;
  localparam [3:0] REVISION = 4'd1;
  // cycle A ends at the edge that takes the est_last word. LAST_LATENCY takes the latency at the end of
  // A+1, and LATENCY_OVER is judged and set in A+2.
  localparam integer TAKE_CYCLE = 1;
  localparam integer COMPARE_CYCLE = 2;
  localparam [31:0] ALL = 32'hFFFF_FFFF;
  localparam [31:0] STICKY = 32'h0000_003F;

  localparam [4:0] DESPREAD_SAT = 5'h01;
  localparam [4:0] ENGINE_SAT = 5'h02;
  localparam [4:0] TONE_COUNT = 5'h04;
  localparam [4:0] SYMBOL_INDEX = 5'h08;
  localparam [4:0] DESC_FRAMING = 5'h10;
  localparam [5:0] LATENCY_OVER = 6'h20;

  // ports
  reg          clk;
  reg          aclk;
  reg          rst_n;
  reg          aresetn;
  reg          scan_en;
  reg          scan_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  reg          tone_valid;
  wire         tone_ready;
  reg  [31:0]  tone_data;
  reg  [1:0]   tone_symbol;
  reg  [8:0]   tone_index;
  reg          tone_last;

  reg          desc_valid;
  wire         desc_ready;
  reg  [63:0]  desc_data;
  reg          desc_last;

  wire         est_valid;
  reg          est_ready;
  wire [127:0] est_data;
  wire         est_last;

  reg          s_axi_awvalid;
  wire         s_axi_awready;
  reg  [11:0]  s_axi_awaddr;
  reg  [2:0]   s_axi_awprot;
  reg          s_axi_wvalid;
  wire         s_axi_wready;
  reg  [31:0]  s_axi_wdata;
  reg  [3:0]   s_axi_wstrb;
  wire         s_axi_bvalid;
  reg          s_axi_bready;
  wire [1:0]   s_axi_bresp;
  reg          s_axi_arvalid;
  wire         s_axi_arready;
  reg  [11:0]  s_axi_araddr;
  reg  [2:0]   s_axi_arprot;
  wire         s_axi_rvalid;
  reg          s_axi_rready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;

  chest dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_data(tone_data),
    .tone_symbol(tone_symbol),
    .tone_index(tone_index),
    .tone_last(tone_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_last(desc_last),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_last(est_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // run settings
  string test_name;
  string case_name;
  string cases_dir;
  real period_ns;
  real drive_delay;
  integer watchdog_cycles;
  integer seed;
  reg [31:0] random_state;

  integer cycle;
  integer failures;
  string first_failure;
  reg checks_on;

  // case data
  reg [31:0] meta [0:7];
  reg [47:0] tone_mem [0:MAX_TONES-1];
  reg [64:0] desc_mem [0:MAX_BEATS-1];
  reg [63:0] config_mem [0:MAX_TAGS-1];
  reg [127:0] expect_mem [0:MAX_WORDS-1];
  reg [127:0] alt_mem [0:MAX_WORDS-1];
  reg [31:0] latency_mem [0:MAX_TAGS-1];
  integer ppdus;
  integer tone_lines;
  integer beat_lines;
  integer case_status;
  integer case_width;
  integer config_lines;
  reg have_alt;
  integer ppdu_tone_first [0:MAX_TAGS-1];
  integer ppdu_tone_count [0:MAX_TAGS-1];
  integer ppdu_beat_first [0:MAX_TAGS-1];
  integer ppdu_beat_count [0:MAX_TAGS-1];

  // sampled handshakes, valid at the clk edge that follows the sample
  reg tone_fire;
  reg desc_fire;
  reg est_fire;
  reg tone_ready_seen;
  reg desc_ready_seen;
  reg est_valid_seen;
  reg axi_aw_fire;
  reg axi_w_fire;
  reg axi_b_fire;
  reg axi_ar_fire;
  reg axi_r_fire;
  reg axi_bvalid_seen;
  reg axi_rvalid_seen;
  reg [31:0] axi_r_data;
  integer axi_aw_cycle;
  integer axi_w_cycle;
  integer axi_ar_cycle;
  integer axi_r_cycle;

  // protocol history
  reg previous_tone_fire;
  reg previous_est_valid;
  reg previous_est_fire;
  reg [127:0] previous_est_data;
  reg previous_est_last;
  reg previous_bvalid;
  reg previous_b_fire;
  reg [1:0] previous_bresp;
  reg previous_rvalid;
  reg previous_r_fire;
  reg [31:0] previous_rdata;
  reg [1:0] previous_rresp;
  integer axi_aw_count;
  integer axi_w_count;
  integer axi_b_count;
  integer axi_ar_count;
  integer axi_r_count;

  // resets
  integer core_reset_edges;
  integer axi_reset_edges;
  reg core_reset_mark;
  reg axi_reset_mark;
  integer core_epoch;
  reg core_abort;
  integer senders_active;
  reg axi_busy;

  // traffic bookkeeping
  reg [67:0] framing_state;
  integer good_desc_since_reset;
  integer lasts_since_reset;
  integer done_since_reset;
  integer beats_total;
  integer tones_total;
  integer last_beat_cycle;
  integer last_tone_accept_cycle;
  integer good_desc_cycle;
  integer tone_tag;
  integer tones_of_tag [0:MAX_TAGS-1];
  reg first_tone_seen [0:MAX_TAGS-1];
  reg last_tone_seen [0:MAX_TAGS-1];
  integer first_tone_cycle [0:MAX_TAGS-1];
  integer last_tone_cycle [0:MAX_TAGS-1];
  reg last_gate [0:MAX_TAGS-1];

  // estimate bookkeeping
  integer est_tag;
  integer est_word;
  integer est_tag_end;
  integer est_done_count;
  reg compare_tag [0:MAX_TAGS-1];
  integer source_of_tag [0:MAX_TAGS-1];
  integer accept_tag [0:MAX_TAGS-1];
  integer mismatch_main [0:MAX_TAGS-1];
  integer mismatch_alt [0:MAX_TAGS-1];
  integer first_bad_main [0:MAX_TAGS-1];
  integer first_bad_alt [0:MAX_TAGS-1];
  reg ppdu_done [0:MAX_TAGS-1];
  integer first_est_cycle [0:MAX_TAGS-1];
  integer est_last_cycle [0:MAX_TAGS-1];
  integer ready_of_tag [0:MAX_TAGS-1];
  integer est_ready_mode;
  integer est_ready_percent;
  integer est_release_cycle;
  reg held_tag [0:MAX_TAGS-1];
  integer stall_of_tag [0:MAX_TAGS-1];

  // LATENCY_LIMIT and LATENCY_OVER as the bench expects them
  reg [15:0] limit_expected;
  reg over_expected;
  integer axi_b_rise_cycle;
  integer axi_b_drop_cycle;
  integer update_lag;
  integer clear_lag;
  integer read_lag;

  // latency.hex holds only while tones are offered in every cycle, est_ready is high and each
  // configuration is committed before its PPDU starts
  reg latency_exact;

  // latency register checks
  integer check_count;
  integer check_done;
  integer check_ready [0:MAX_CHECKS-1];
  integer check_ppdus [0:MAX_CHECKS-1];
  integer check_due [0:MAX_CHECKS-1];
  integer check_epoch [0:MAX_CHECKS-1];
  integer check_tag [0:MAX_CHECKS-1];

  // status polls
  integer poll_count;
  integer poll_ar [0:MAX_POLLS-1];
  integer poll_r [0:MAX_POLLS-1];
  reg [31:0] poll_value [0:MAX_POLLS-1];
  reg polling;

  // failure report
  task automatic fail(input string check, input string detail);
    failures = failures + 1;
    if (failures == 1)
      first_failure = check;
    if (failures <= 60)
      $display("BENCH FAIL %s: %s (cycle %0d)", check, detail, cycle);
    if (failures == 61)
      $display("further failures are counted but not printed");
  endtask

  task automatic finish_bench;
    $display("run %s ends after %0d clk cycles", test_name, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks, the first in %s", failures, first_failure);
    $finish;
  endtask

  function automatic [31:0] next_random;
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return {16'd0, random_state[31:16]};
  endfunction

  // descriptor framing
  // state: discarding, beat count, first beat; result: 0 none, 1 framing error, 2 good descriptor
  function automatic [69:0] framing_step(input [67:0] state, input last, input [63:0] data);
    reg discarding;
    reg [2:0] count;
    reg [63:0] first;
    reg [1:0] result;
    integer users;
    {discarding, count, first} = state;
    result = 2'd0;
    if (discarding) begin
      if (last) begin
        discarding = 1'b0;
        count = 3'd0;
      end
    end else begin
      if (count == 3'd0)
        first = data;
      if (count == 3'd6) begin
        if (!last) begin
          result = 2'd1;
          discarding = 1'b1;
        end else begin
          users = first[1:0] + 1;
          if (first[3:2] == 2'd3)
            result = 2'd1;
          else if ((1 << first[3:2]) < users)
            result = 2'd1;
          else
            result = 2'd2;
        end
        count = 3'd0;
      end else if (last) begin
        result = 2'd1;
        count = 3'd0;
      end else begin
        count = count + 3'd1;
      end
    end
    return {result, discarding, count, first};
  endfunction

  // clocks: aclk rises on odd clk edges, so edge number n is an aclk edge when n is odd
  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    drive_delay = period_ns / 4.0;
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      aclk = ~aclk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // bench code runs and drives a quarter period after each clk edge, never on it, because Verilator can
  // let the design see a write made at the edge by a bench process that the edge resumed
  task automatic next_edge;
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic next_aclk_edge;
    @(posedge aclk);
    #(drive_delay);
  endtask

  task automatic wait_cycles(input integer count);
    repeat (count) next_edge();
  endtask

  task automatic wait_until_cycle(input integer target);
    while (cycle < target)
      next_edge();
  endtask

  // returns in the cycle from whose edge the edge offset cycles later falls on the wanted aclk phase
  task automatic align(input integer offset, input bit on_aclk_edge);
    next_edge();
    while ((((cycle + offset) % 2) == 1) != on_aclk_edge)
      next_edge();
  endtask

  // reset edge counters
  always @(posedge clk)
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

  always @(posedge aclk)
    axi_reset_edges <= aresetn ? 0 : axi_reset_edges + 1;

  // rst_n drops LATENCY_OVER, aresetn restores LATENCY_LIMIT
  always @(negedge rst_n) begin
    core_reset_mark = 1'b1;
    over_expected = 1'b0;
  end

  always @(negedge aresetn) begin
    axi_reset_mark = 1'b1;
    limit_expected = LATENCY_LIMIT_RESET;
  end

  // est_ready: 0 high, 1 random, 2 low, 3 high from the edge est_release_cycle on
  always @(posedge clk) begin
    #(drive_delay);
    if (est_ready_mode == 0)
      est_ready = 1'b1;
    else if (est_ready_mode == 2)
      est_ready = 1'b0;
    else if (est_ready_mode == 3)
      est_ready = cycle >= est_release_cycle;
    else
      est_ready = (next_random() % 100) < est_ready_percent;
  end

  // monitor: samples every port in mid-cycle, where all inputs and outputs are settled
  always @(negedge clk) begin : monitor
    reg core_window;
    reg core_reset_now;
    tone_fire = tone_valid && tone_ready;
    desc_fire = desc_valid && desc_ready;
    est_fire = est_valid && est_ready;
    tone_ready_seen = tone_ready;
    desc_ready_seen = desc_ready;
    est_valid_seen = est_valid;
    core_window = !rst_n && core_reset_edges >= 2;
    core_reset_now = !rst_n || core_reset_mark;

    if (checks_on) begin
      if (core_window) begin
        if (tone_ready)
          fail("reset_core", "tone_ready high while the core is in reset");
        if (desc_ready)
          fail("reset_core", "desc_ready high while the core is in reset");
        if (est_valid)
          fail("reset_core", "est_valid high while the core is in reset");
      end

      if (previous_est_valid && !previous_est_fire && !core_reset_now) begin
        if (!est_valid)
          fail("est_protocol", "est_valid fell before the word was accepted");
        else if (est_data !== previous_est_data || est_last !== previous_est_last)
          fail("est_protocol", "est_data or est_last changed while the word waited");
      end

      if (est_word != 0 && est_tag < est_tag_end && est_ready && !est_valid && !core_reset_now)
        fail("est_protocol", $sformatf("PPDU %0d: no word offered after word %0d while est_ready was high", est_tag, est_word - 1));

      if (est_tag < est_tag_end && est_valid && !est_ready)
        stall_of_tag[est_tag] = stall_of_tag[est_tag] + 1;

      if (previous_tone_fire && tone_ready && !core_reset_now)
        fail("tone_protocol", "tone_ready high in the cycle after an accepted tone");

      if (tone_fire)
        tone_accepted();
      if (desc_fire)
        beat_accepted();
      if (est_fire)
        word_accepted();
    end

    previous_tone_fire = tone_fire;
    previous_est_valid = est_valid;
    previous_est_fire = est_fire;
    previous_est_data = est_data;
    previous_est_last = est_last;
    core_reset_mark = 1'b0;

    if (!aclk)
      axi_sample();
  end

  task automatic tone_accepted;
    tones_total = tones_total + 1;
    last_tone_accept_cycle = cycle + 1;
    if (good_desc_since_reset <= lasts_since_reset)
      fail("tone_protocol", "tone accepted while no descriptor was held for its PPDU");
    tones_of_tag[tone_tag] = tones_of_tag[tone_tag] + 1;
    if (!first_tone_seen[tone_tag]) begin
      first_tone_seen[tone_tag] = 1'b1;
      first_tone_cycle[tone_tag] = cycle + 1;
    end
    if (tone_last) begin
      lasts_since_reset = lasts_since_reset + 1;
      last_tone_seen[tone_tag] = 1'b1;
      last_tone_cycle[tone_tag] = cycle + 1;
    end
  endtask

  task automatic beat_accepted;
    reg [69:0] step;
    beats_total = beats_total + 1;
    last_beat_cycle = cycle + 1;
    if (good_desc_since_reset > lasts_since_reset)
      fail("desc_protocol", $sformatf("beat %0d accepted while the next-PPDU set was full (%0d descriptors, %0d last tones since reset)", beats_total, good_desc_since_reset, lasts_since_reset));
    step = framing_step(framing_state, desc_last, desc_data);
    framing_state = step[67:0];
    if (step[69:68] == 2'd2) begin
      good_desc_since_reset = good_desc_since_reset + 1;
      good_desc_cycle = cycle + 1;
    end
  endtask

  task automatic word_accepted;
    integer word;
    integer tag;
    tag = est_tag;
    if (tag >= est_tag_end) begin
      fail("est_data", $sformatf("estimate word 0x%032h accepted while no PPDU was expected", est_data));
      return;
    end
    if (lasts_since_reset <= done_since_reset)
      fail("est_protocol", $sformatf("PPDU %0d: estimate word before the last tone of its PPDU", tag));
    if (est_word == 0)
      first_est_cycle[tag] = cycle + 1;
    if (est_last !== (est_word == 511))
      fail("est_last", $sformatf("PPDU %0d word %0d: est_last is %0d", tag, est_word, est_last));

    if (compare_tag[tag]) begin
      word = source_of_tag[tag] * 512 + est_word;
      if (est_data !== expect_mem[word]) begin
        if (mismatch_main[tag] == 0)
          first_bad_main[tag] = est_word;
        mismatch_main[tag] = mismatch_main[tag] + 1;
        if (accept_tag[tag] == 0 && mismatch_main[tag] <= 4)
          fail("est_data", $sformatf("PPDU %0d word %0d: expected %032h, got %032h",
                                     tag, est_word, expect_mem[word], est_data));
      end
      if (have_alt && est_data !== alt_mem[word]) begin
        if (mismatch_alt[tag] == 0)
          first_bad_alt[tag] = est_word;
        mismatch_alt[tag] = mismatch_alt[tag] + 1;
      end
    end

    if (est_word == 511) begin
      est_word = 0;
      est_tag = est_tag + 1;
      ppdu_finished(tag);
    end else begin
      est_word = est_word + 1;
    end
  endtask

  task automatic ppdu_finished(input integer tag);
    integer ready;
    integer word;
    ready = cycle + 1 - last_tone_cycle[tag];
    est_last_cycle[tag] = cycle + 1;
    ready_of_tag[tag] = ready;
    ppdu_done[tag] = 1'b1;
    est_done_count = est_done_count + 1;
    done_since_reset = done_since_reset + 1;
    if (!last_tone_seen[tag])
      fail("est_protocol", $sformatf("PPDU %0d: read-out ended without its last tone", tag));

    // a read-out held back by est_ready is longer by exactly the cycles its words waited, so it gives no ready figure
    if (held_tag[tag]) begin
      $display("ppdu %0d: ready_cycles %0d, %0d of them with a word waiting on est_ready, model %0d plus the wait",
               tag, ready, stall_of_tag[tag], latency_mem[source_of_tag[tag]]);
      if (ready - stall_of_tag[tag] !== latency_mem[source_of_tag[tag]])
        fail("latency", $sformatf("PPDU %0d: %0d cycles from the last tone to est_last with %0d of est_ready low, the schedule gives %0d plus the wait",
                                  tag, ready, stall_of_tag[tag], latency_mem[source_of_tag[tag]]));
    end else begin
      $display("FIGURE ready_cycles %0d", ready);
      if (latency_exact && tag < ppdus)
        $display("ppdu %0d: ready_cycles %0d, model %0d", tag, ready, latency_mem[tag]);
      else
        $display("ppdu %0d: ready_cycles %0d", tag, ready);
      if (ready > READY_LIMIT)
        fail("ready_cycles", $sformatf("PPDU %0d: %0d cycles from the last tone to est_last, above %0d",
                                       tag, ready, READY_LIMIT));
      if (latency_exact && tag < ppdus && ready !== latency_mem[tag])
        fail("latency", $sformatf("PPDU %0d: %0d cycles from the last tone to est_last, the schedule gives %0d",
                                  tag, ready, latency_mem[tag]));
    end

    // LATENCY_OVER from the limit in force. Runs that move the limit close to this edge judge the bit themselves.
    if (ready > limit_expected)
      over_expected = 1'b1;

    if (compare_tag[tag]) begin
      if (accept_tag[tag] == 0 && mismatch_main[tag] != 0) begin
        word = source_of_tag[tag] * 512 + first_bad_main[tag];
        fail("est_data", $sformatf("PPDU %0d: %0d of 512 words differ from the model, the first is word %0d",
                                   tag, mismatch_main[tag], first_bad_main[tag]));
      end
      if (accept_tag[tag] == 1) begin
        if (mismatch_main[tag] != 0 && mismatch_alt[tag] != 0) begin
          word = source_of_tag[tag] * 512 + first_bad_main[tag];
          fail("config_change", $sformatf("PPDU %0d matches neither configuration whole: %0d words differ from the new one (first word %0d: expected %032h), %0d from the old one (first word %0d)",
                                          tag, mismatch_main[tag], first_bad_main[tag], expect_mem[word],
                                          mismatch_alt[tag], first_bad_alt[tag]));
        end else if (mismatch_main[tag] == 0) begin
          $display("ppdu %0d: matches the newly committed configuration", tag);
        end else begin
          $display("ppdu %0d: matches the previously pending configuration", tag);
        end
      end
      if (accept_tag[tag] == 2 && mismatch_alt[tag] != 0) begin
        word = source_of_tag[tag] * 512 + first_bad_alt[tag];
        fail("config_change", $sformatf("PPDU %0d must use the configuration pending at its start: %0d words differ, the first is word %0d, expected %032h",
                                        tag, mismatch_alt[tag], first_bad_alt[tag], alt_mem[word]));
      end
    end

    if (check_count < MAX_CHECKS) begin
      check_ready[check_count] = ready;
      check_ppdus[check_count] = done_since_reset;
      check_due[check_count] = cycle + 24;
      check_epoch[check_count] = core_epoch;
      check_tag[check_count] = tag;
      check_count = check_count + 1;
    end
  endtask

  // AXI sample at the clk edge before each aclk edge
  task automatic axi_sample;
    reg axi_window;
    reg axi_reset_now;
    axi_aw_fire = s_axi_awvalid && s_axi_awready;
    axi_w_fire = s_axi_wvalid && s_axi_wready;
    axi_b_fire = s_axi_bvalid && s_axi_bready;
    axi_ar_fire = s_axi_arvalid && s_axi_arready;
    axi_r_fire = s_axi_rvalid && s_axi_rready;
    axi_bvalid_seen = s_axi_bvalid;
    axi_rvalid_seen = s_axi_rvalid;
    axi_window = !aresetn && axi_reset_edges >= 2;
    axi_reset_now = !aresetn || axi_reset_mark;
    if (axi_aw_fire)
      axi_aw_cycle = cycle + 1;
    if (axi_w_fire)
      axi_w_cycle = cycle + 1;
    if (axi_ar_fire)
      axi_ar_cycle = cycle + 1;
    if (axi_r_fire) begin
      axi_r_cycle = cycle + 1;
      axi_r_data = s_axi_rdata;
    end
    // a write takes effect at the aclk edge at which bvalid rises, the edge before this sample
    if (s_axi_bvalid && !previous_bvalid)
      axi_b_rise_cycle = cycle - 1;
    // a response dropped by aresetn: the register file takes its reset values at the aclk edge after this sample
    if (previous_bvalid && !previous_b_fire && !s_axi_bvalid)
      axi_b_drop_cycle = cycle + 1;

    if (checks_on) begin
      if (axi_window && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
        fail("reset_axi", $sformatf("AXI ready or valid high while the register file is in reset (awready %0d wready %0d bvalid %0d arready %0d rvalid %0d)",
                                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      if (!axi_reset_now) begin
        if (previous_bvalid && !previous_b_fire && (!s_axi_bvalid || s_axi_bresp !== previous_bresp))
          fail("axi_protocol", "bvalid fell or bresp changed before bready");
        if (previous_rvalid && !previous_r_fire &&
            (!s_axi_rvalid || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp))
          fail("axi_protocol", "rvalid fell or rdata changed before rready");
      end
      if (s_axi_bvalid && s_axi_bresp != 2'd0)
        fail("axi_protocol", $sformatf("bresp %0d", s_axi_bresp));
      if (s_axi_rvalid && s_axi_rresp != 2'd0)
        fail("axi_protocol", $sformatf("rresp %0d", s_axi_rresp));
      if (s_axi_bvalid && (s_axi_awready || s_axi_wready))
        fail("axi_protocol", "awready or wready high while a write response waits");
      if (s_axi_rvalid && s_axi_arready)
        fail("axi_protocol", "arready high while read data waits");
      if (axi_b_fire && !(axi_aw_count > axi_b_count && axi_w_count > axi_b_count))
        fail("axi_protocol", "write response before both write address and data were accepted");
      if (axi_r_fire && !(axi_ar_count > axi_r_count))
        fail("axi_protocol", "read data without an accepted read address");
      if (axi_aw_fire)
        axi_aw_count = axi_aw_count + 1;
      if (axi_w_fire)
        axi_w_count = axi_w_count + 1;
      if (axi_b_fire)
        axi_b_count = axi_b_count + 1;
      if (axi_ar_fire)
        axi_ar_count = axi_ar_count + 1;
      if (axi_r_fire)
        axi_r_count = axi_r_count + 1;
      if (axi_aw_count - axi_b_count > 1 || axi_w_count - axi_b_count > 1)
        fail("axi_protocol", "a second write accepted while a write was outstanding");
      if (axi_ar_count - axi_r_count > 1)
        fail("axi_protocol", "a second read address accepted while a read was outstanding");
    end

    // transactions are dropped once the reset has reached the register file
    if (axi_window) begin
      axi_aw_count = 0;
      axi_w_count = 0;
      axi_b_count = 0;
      axi_ar_count = 0;
      axi_r_count = 0;
    end

    previous_bvalid = s_axi_bvalid;
    previous_b_fire = axi_b_fire;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_r_fire = axi_r_fire;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
    axi_reset_mark = 1'b0;
  endtask

  // AXI manager
  task automatic axi_lock;
    while (axi_busy)
      next_aclk_edge();
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock;
    axi_busy = 1'b0;
  endtask

  // delays count aclk cycles from the first aclk edge
  task automatic axi_write_raw(input [11:0] address, input [31:0] data, input [3:0] strobe,
                               input integer aw_delay, input integer w_delay, input integer b_delay);
    integer t;
    reg aw_done;
    reg w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    t = 0;
    next_aclk_edge();
    forever begin
      if (t == aw_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_awprot = next_random();
      end
      if (t == w_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      next_aclk_edge();
      if (axi_aw_fire && !aw_done) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (axi_w_fire && !w_done) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (aw_done && w_done)
        break;
      t = t + 1;
    end
    repeat (b_delay)
      next_aclk_edge();
    s_axi_bready = 1'b1;
    do
      next_aclk_edge();
    while (!axi_b_fire);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_raw(input [11:0] address, output [31:0] data, input integer r_delay);
    next_aclk_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = next_random();
    do
      next_aclk_edge();
    while (!axi_ar_fire);
    s_axi_arvalid = 1'b0;
    repeat (r_delay)
      next_aclk_edge();
    s_axi_rready = 1'b1;
    do
      next_aclk_edge();
    while (!axi_r_fire);
    s_axi_rready = 1'b0;
    data = axi_r_data;
  endtask

  // waits on aclk edges until the offered channels complete, dropping each valid as it does
  task automatic axi_wait_offered(input bit aw, input bit w, input bit ar);
    reg aw_done;
    reg w_done;
    reg ar_done;
    aw_done = !aw;
    w_done = !w;
    ar_done = !ar;
    while (!(aw_done && w_done && ar_done)) begin
      next_aclk_edge();
      if (!aw_done && axi_aw_fire) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (!w_done && axi_w_fire) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (!ar_done && axi_ar_fire) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
    end
  endtask

  // waits until an offered write and read complete, responses included
  task automatic axi_complete(input bit write, input bit read);
    reg aw_done;
    reg w_done;
    reg b_done;
    reg ar_done;
    reg r_done;
    aw_done = !write;
    w_done = !write;
    b_done = !write;
    ar_done = !read;
    r_done = !read;
    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      next_aclk_edge();
      if (!aw_done && axi_aw_fire) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (!w_done && axi_w_fire) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (!ar_done && axi_ar_fire) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (aw_done && w_done && !b_done && axi_b_fire) begin
        b_done = 1'b1;
        s_axi_bready = 1'b0;
      end
      if (ar_done && !r_done && axi_r_fire) begin
        r_done = 1'b1;
        s_axi_rready = 1'b0;
      end
    end
  endtask

  // a read, and a write if asked, offered together with a reset release and completed after it
  task automatic offer_first_access(input [11:0] read_address, input bit write, input [11:0] write_address,
                                    input [31:0] write_data);
    axi_lock();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_rready = 1'b1;
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = write_address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = write_data;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
    end
  endtask

  task automatic finish_first_access(input bit write, input integer release_cycle, input string reset,
                                     output [31:0] value);
    axi_complete(write, 1'b1);
    axi_unlock();
    value = axi_r_data;
    $display("%s: read offered in the first cycle after release accepted %0d cycles after the release", reset,
             axi_ar_cycle - release_cycle);
    if (write)
      $display("%s: write offered in the first cycle after release accepted %0d cycles after the release", reset,
               (axi_aw_cycle > axi_w_cycle ? axi_aw_cycle : axi_w_cycle) - release_cycle);
  endtask

  task automatic axi_write(input [11:0] address, input [31:0] data);
    axi_lock();
    axi_write_raw(address, data, 4'hF, 0, 0, 0);
    axi_unlock();
  endtask

  task automatic axi_write_strobe(input [11:0] address, input [31:0] data, input [3:0] strobe);
    axi_lock();
    axi_write_raw(address, data, strobe, 0, 0, 0);
    axi_unlock();
  endtask

  task automatic axi_read(input [11:0] address, output [31:0] data);
    axi_lock();
    axi_read_raw(address, data, 0);
    axi_unlock();
  endtask

  task automatic expect_register(input [11:0] address, input [31:0] mask, input [31:0] value,
                                 input string check, input string what);
    reg [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail(check, $sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h",
                            what, address, data, value, mask));
  endtask

  task automatic expect_sticky(input [5:0] value, input string check, input string what);
    expect_register(STATUS, STICKY, {26'd0, value}, check, what);
  endtask

  // cycles from a request offered on an aclk edge to the edge at which a write takes effect or a read address
  // is accepted
  task automatic measure_lags;
    integer offer;
    axi_lock();
    next_aclk_edge();
    offer = cycle;
    axi_write_raw_now(LATENCY_LIMIT, {16'd0, limit_expected});
    update_lag = axi_b_rise_cycle - offer;
    next_aclk_edge();
    offer = cycle;
    axi_write_raw_now(STATUS, 32'd0);
    clear_lag = axi_b_rise_cycle - offer;
    next_aclk_edge();
    offer = cycle;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ID;
    s_axi_rready = 1'b1;
    axi_complete(1'b0, 1'b1);
    read_lag = axi_ar_cycle - offer;
    axi_unlock();
    $display("a write offered on an aclk edge takes effect %0d cycles later, a write of STATUS %0d, and a read address is accepted after %0d",
             update_lag, clear_lag, read_lag);
  endtask

  task automatic write_limit(input [31:0] data, input [3:0] strobe);
    axi_write_strobe(LATENCY_LIMIT, data, strobe);
    if (strobe[0])
      limit_expected[7:0] = data[7:0];
    if (strobe[1])
      limit_expected[15:8] = data[15:8];
  endtask

  task automatic clear_over;
    axi_write(STATUS, {26'd0, LATENCY_OVER});
    over_expected = 1'b0;
  endtask

  task automatic write_config(input [63:0] word, input bit commit);
    axi_write(TAP_WINDOW, word[31:0] & 32'h007F_01FF);
    axi_write(SCALE_INVERSE, {23'd0, word[40:32]});
    axi_write(SCALE_FORWARD, {23'd0, word[56:48]});
    if (commit)
      axi_write(CONTROL, 32'd1);
  endtask

  // senders leave their signals untouched when aborted, so a port in reset still sees valid
  task automatic send_beat(input [63:0] data, input last);
    desc_valid = 1'b1;
    desc_data = data;
    desc_last = last;
    do begin
      next_edge();
      if (core_abort)
        return;
    end while (!desc_fire);
    desc_valid = 1'b0;
  endtask

  task automatic send_tone(input [47:0] word, input integer tag);
    tone_valid = 1'b1;
    tone_data = word[31:0];
    tone_index = word[40:32];
    tone_symbol = word[45:44];
    tone_last = word[47];
    tone_tag = tag;
    do begin
      next_edge();
      if (core_abort)
        return;
    end while (!tone_fire);
    tone_valid = 1'b0;
  endtask

  task automatic source_gap(input integer gap_percent);
    while (gap_percent > 0 && (next_random() % 100) < gap_percent)
      next_edge();
  endtask

  task automatic send_beats(input integer first, input integer count, input integer gap_percent);
    integer i;
    for (i = first; i < first + count; i = i + 1) begin
      send_beat(desc_mem[i][63:0], desc_mem[i][64]);
      if (core_abort)
        return;
      source_gap(gap_percent);
    end
  endtask

  // beats of PPDUs first_ppdu onwards, with one single-beat framing error ahead of bad_before (if in range)
  task automatic desc_thread(input integer first_ppdu, input integer bad_before, input integer gap_percent);
    integer p;
    senders_active = senders_active + 1;
    for (p = first_ppdu; p < ppdus; p = p + 1) begin
      if (p == bad_before) begin
        send_beat(64'hBAD0_0000_0000_0001, 1'b1);
        if (core_abort)
          break;
      end
      send_beats(ppdu_beat_first[p], ppdu_beat_count[p], gap_percent);
      if (core_abort)
        break;
    end
    if (!core_abort && first_ppdu == 0 && ppdus > 0) begin
      // trailing beats after the last good descriptor
      send_beats(ppdu_beat_first[ppdus - 1] + ppdu_beat_count[ppdus - 1],
                 beat_lines - ppdu_beat_first[ppdus - 1] - ppdu_beat_count[ppdus - 1], gap_percent);
    end
    senders_active = senders_active - 1;
  endtask

  // tones of PPDUs first_ppdu to last_ppdu; the last tone of each waits for its gate
  task automatic tone_thread(input integer first_ppdu, input integer last_ppdu, input integer gap_percent);
    integer p;
    integer i;
    reg [47:0] word;
    senders_active = senders_active + 1;
    for (p = first_ppdu; p <= last_ppdu && !core_abort; p = p + 1) begin
      for (i = ppdu_tone_first[p]; i < ppdu_tone_first[p] + ppdu_tone_count[p]; i = i + 1) begin
        word = tone_mem[i];
        if (word[47]) begin
          while (!last_gate[p] && !core_abort)
            next_edge();
          if (core_abort)
            break;
        end
        send_tone(word, p);
        if (core_abort)
          break;
        source_gap(gap_percent);
      end
    end
    senders_active = senders_active - 1;
  endtask

  // commits the configuration of each PPDU once its first tone is in, then opens its last tone
  task automatic config_writer(input integer first, input integer last);
    integer p;
    for (p = first; p <= last; p = p + 1) begin
      while (!first_tone_seen[p])
        next_edge();
      write_config(config_mem[p], 1'b1);
      last_gate[p] = 1'b1;
    end
  endtask

  // latency and PPDU counter, read back after each PPDU
  initial begin : latency_checker
    reg [31:0] latency;
    reg [31:0] count;
    check_count = 0;
    check_done = 0;
    forever begin
      next_edge();
      if (check_done < check_count && cycle >= check_due[check_done]) begin
        if (check_epoch[check_done] != core_epoch) begin
          $display("note: latency of PPDU %0d not read back, the core was reset first", check_tag[check_done]);
        end else begin
          axi_read(LAST_LATENCY, latency);
          axi_read(PPDU_COUNT, count);
          if (check_epoch[check_done] == core_epoch) begin
            if (latency != check_ready[check_done])
              fail("last_latency", $sformatf("PPDU %0d: LAST_LATENCY reads %0d, measured %0d",
                                             check_tag[check_done], latency, check_ready[check_done]));
            if (count != check_ppdus[check_done])
              fail("ppdu_count", $sformatf("PPDU %0d: PPDU_COUNT reads %0d, expected %0d",
                                           check_tag[check_done], count, check_ppdus[check_done]));
          end
        end
        check_done = check_done + 1;
      end
    end
  end

  // watchdog
  initial begin : watchdog
    next_edge();
    while (cycle < watchdog_cycles)
      next_edge();
    fail("watchdog", $sformatf("run %s did not finish within %0d cycles: %0d beats, %0d tones, %0d PPDUs out, PPDU %0d at word %0d, tone_ready %0d, desc_ready %0d, est_valid %0d",
                               test_name, watchdog_cycles, beats_total, tones_total, est_done_count, est_tag, est_word,
                               tone_ready_seen, desc_ready_seen, est_valid_seen));
    finish_bench();
  end

  // case loading
  function automatic bit file_exists(input string path);
    integer handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case;
    string base;
    integer i;
    integer p;
    integer start;
    reg [67:0] state;
    reg [69:0] step;
    base = {cases_dir, "/", case_name, "/"};
    if (!file_exists({base, "meta.hex"}) || !file_exists({base, "tones.hex"}) ||
        !file_exists({base, "desc.hex"}) || !file_exists({base, "config.hex"}) ||
        !file_exists({base, "expect.hex"}) || !file_exists({base, "latency.hex"})) begin
      fail("case", $sformatf("case %s is incomplete under %s", case_name, cases_dir));
      finish_bench();
    end
    $readmemh({base, "meta.hex"}, meta);
    ppdus = meta[0];
    tone_lines = meta[1];
    beat_lines = meta[2];
    case_status = meta[3];
    case_width = meta[4];
    config_lines = meta[5];
    if (ppdus < 1 || ppdus > OWN_TAG || tone_lines > MAX_TONES || beat_lines > MAX_BEATS ||
        ppdus * 512 > MAX_WORDS || config_lines != ppdus) begin
      fail("case", $sformatf("case %s has sizes the bench cannot hold", case_name));
      finish_bench();
    end
    $readmemh({base, "tones.hex"}, tone_mem, 0, tone_lines - 1);
    $readmemh({base, "desc.hex"}, desc_mem, 0, beat_lines - 1);
    $readmemh({base, "config.hex"}, config_mem, 0, ppdus - 1);
    $readmemh({base, "expect.hex"}, expect_mem, 0, ppdus * 512 - 1);
    $readmemh({base, "latency.hex"}, latency_mem, 0, ppdus - 1);
    have_alt = file_exists({base, "expect_alt.hex"});
    if (have_alt)
      $readmemh({base, "expect_alt.hex"}, alt_mem, 0, ppdus * 512 - 1);

    // PPDU boundaries in the tone list
    p = 0;
    start = 0;
    for (i = 0; i < tone_lines; i = i + 1) begin
      if (tone_mem[i][47]) begin
        if (p < ppdus) begin
          ppdu_tone_first[p] = start;
          ppdu_tone_count[p] = i + 1 - start;
        end
        p = p + 1;
        start = i + 1;
      end
    end
    if (p != ppdus || start != tone_lines)
      fail("case", $sformatf("case %s: %0d PPDUs in meta.hex, %0d closed by a last tone in tones.hex", case_name, ppdus, p));

    // descriptor boundaries, by the framing rules
    p = 0;
    start = 0;
    state = 68'd0;
    for (i = 0; i < beat_lines; i = i + 1) begin
      step = framing_step(state, desc_mem[i][64], desc_mem[i][63:0]);
      state = step[67:0];
      if (step[69:68] == 2'd2) begin
        if (p < ppdus) begin
          ppdu_beat_first[p] = start;
          ppdu_beat_count[p] = i + 1 - start;
        end
        p = p + 1;
        start = i + 1;
      end
    end
    if (p != ppdus)
      fail("case", $sformatf("case %s: %0d PPDUs in meta.hex, %0d good descriptors in desc.hex", case_name, ppdus, p));
    $display("case %s: %0d PPDUs, %0d tones, %0d descriptor beats, status 0x%02h, width %0d",
             case_name, ppdus, tone_lines, beat_lines, case_status, case_width);
    if (have_alt)
      $display("case %s: expect_alt.hex holds the PPDUs under the other configuration", case_name);
  endtask

  task automatic check_parameters;
    expect_register(PARAMETERS, 32'h0000_000F, case_width, "case", "FFT_WIDTH of the design against the case");
    expect_register(PARAMETERS, 32'hFFFF_FFF0, {24'd0, REVISION, 4'd0}, "parameters", "revision field");
  endtask

  // every PPDU of the case compared with expect.hex
  task automatic expect_case;
    integer p;
    for (p = 0; p < MAX_TAGS; p = p + 1) begin
      compare_tag[p] = p < ppdus;
      source_of_tag[p] = p;
      accept_tag[p] = 0;
      mismatch_main[p] = 0;
      mismatch_alt[p] = 0;
      ppdu_done[p] = 1'b0;
    end
    est_tag = 0;
    est_word = 0;
    est_tag_end = ppdus;
  endtask

  task automatic wait_ppdu(input integer tag);
    while (!ppdu_done[tag])
      next_edge();
  endtask

  task automatic wait_checks;
    while (check_done < check_count)
      next_edge();
  endtask

  // idle status and sticky bits at the end of a run
  task automatic final_status(input [4:0] sticky);
    reg [31:0] value;
    wait_checks();
    wait_cycles(64);
    axi_read(STATUS, value);
    if (value[4:0] !== sticky)
      fail("status", $sformatf("sticky bits 0x%02h at the end, expected 0x%02h", value[4:0], sticky));
    if (value[5] !== over_expected)
      fail("latency_over", $sformatf("LATENCY_OVER %0d at the end, expected %0d from the latencies against LATENCY_LIMIT 0x%04h",
                                     value[5], over_expected, limit_expected));
    if (value[11:8] !== 4'd0)
      fail("status", $sformatf("state bits 0x%01h at the end of the run, expected idle", value[11:8]));
    if (value[31:12] !== 20'd0 || value[7:6] !== 2'd0)
      fail("status", $sformatf("unlisted STATUS bits set: 0x%08h", value));
    expect_register(PPDU_COUNT, ALL, done_since_reset, "ppdu_count", "PPDUs completed since the core reset");
    expect_register(LATENCY_LIMIT, ALL, {16'd0, limit_expected}, "latency_limit", "LATENCY_LIMIT at the end");
  endtask

  task automatic core_release;
    integer p;
    rst_n = 1'b1;
    core_abort = 1'b0;
    good_desc_since_reset = 0;
    lasts_since_reset = 0;
    done_since_reset = 0;
    framing_state = 68'd0;
    for (p = 0; p < MAX_TAGS; p = p + 1) begin
      tones_of_tag[p] = 0;
      first_tone_seen[p] = 1'b0;
      last_tone_seen[p] = 1'b0;
    end
  endtask

  // asserts rst_n alone between clk edges, and returns with the senders stopped and rst_n still low
  task automatic core_reset_hold(input integer hold_cycles);
    next_edge();
    rst_n = 1'b0;
    core_epoch = core_epoch + 1;
    $display("rst_n asserted at cycle %0d", cycle);
    wait_cycles(hold_cycles);
    core_abort = 1'b1;
    while (senders_active != 0)
      next_edge();
    wait_cycles(2);
  endtask

  // a window length of 0 is used as 1, so PPDUs of length 1 are written with 0 and keep their estimates
  task automatic zero_window_length;
    integer p;
    integer changed;
    changed = 0;
    for (p = 0; p < ppdus; p = p + 1)
      if (config_mem[p][22:16] == 7'd1) begin
        config_mem[p][22:16] = 7'd0;
        changed = changed + 1;
      end
    if (changed == 0)
      fail("case", "no PPDU of the case has a window length of 1 to write as 0");
    $display("%0d PPDUs of window length 1 written with length 0", changed);
  endtask

  // the run plays every PPDU of a case, back to back
  task automatic run_play(input integer gap_percent);
    integer last;
    expect_case();
    check_parameters();
    write_config(config_mem[0], 1'b1);
    expect_register(TAP_WINDOW, ALL, config_mem[0][31:0] & 32'h007F_01FF, "registers", "TAP_WINDOW reads back the value written");
    last_gate[0] = 1'b1;
    next_edge();
    fork
      desc_thread(0, -1, gap_percent);
      tone_thread(0, ppdus - 1, gap_percent);
      config_writer(1, ppdus - 1);
    join_none
    last = ppdus - 1;
    wait_ppdu(last);
    $display("FIGURE cycles %0d", est_last_cycle[last] - first_tone_cycle[0]);
    $display("%0d PPDUs in %0d cycles from the first tone to the last est_last", ppdus,
             est_last_cycle[last] - first_tone_cycle[0]);
  endtask

  task automatic run_backpressure;
    est_ready_mode = 1;
    est_ready_percent = 60;
    fork
      begin
        // the detector stops for a while at the start of the first read-out
        while (!(est_tag == 0 && est_word >= 40))
          next_edge();
        est_ready_mode = 2;
        wait_cycles(2000);
        est_ready_mode = 1;
      end
    join_none
    run_play(30);
    final_status(case_status);
    latency_sweep();
    final_status(case_status);
  endtask

  // PPDU p of the case again as PPDU tag, with est_ready low from the start of its read-out. It returns once
  // word 0 waits.
  task automatic replay_held(input integer p, input integer tag);
    integer i;
    source_of_tag[tag] = p;
    compare_tag[tag] = 1'b1;
    accept_tag[tag] = 0;
    mismatch_main[tag] = 0;
    mismatch_alt[tag] = 0;
    ppdu_done[tag] = 1'b0;
    held_tag[tag] = 1'b1;
    stall_of_tag[tag] = 0;
    est_tag_end = tag + 1;
    est_release_cycle = 32'h7FFF_FFFF;
    send_beats(ppdu_beat_first[p], ppdu_beat_count[p], 0);
    for (i = ppdu_tone_first[p]; i < ppdu_tone_first[p] + ppdu_tone_count[p]; i = i + 1)
      send_tone(tone_mem[i], tag);
    while (!(est_tag == tag && est_valid_seen))
      next_edge();
  endtask

  // est_ready rises so that the last of the 512 waiting words is taken at the edge last_edge
  task automatic hold_until(input integer last_edge);
    est_release_cycle = last_edge - 512;
    if (est_release_cycle <= cycle)
      fail("stimulus", $sformatf("latency_over: est_ready planned to rise at edge %0d, already past", est_release_cycle));
  endtask

  task automatic finish_held(input integer tag, input integer last_edge);
    wait_ppdu(tag);
    est_release_cycle = 32'h7FFF_FFFF;
    if (est_last_cycle[tag] != last_edge)
      fail("stimulus", $sformatf("latency_over: PPDU %0d ended at edge %0d, planned %0d", tag, est_last_cycle[tag], last_edge));
  endtask

  // reads LATENCY_OVER after the PPDU, then clears it
  task automatic over_result(input integer tag, input bit expected, input string what, output reg seen);
    reg [31:0] value;
    wait_cycles(4);
    axi_read(STATUS, value);
    seen = value[5];
    if (value[5:0] !== {expected, case_status[4:0]})
      fail("latency_over", $sformatf("PPDU %0d, %s: sticky bits 0x%02h, expected 0x%02h",
                                     tag, what, value[5:0], {expected, case_status[4:0]}));
    clear_over();
    expect_sticky({1'b0, case_status[4:0]}, "latency_over", "LATENCY_OVER cleared by writing 1");
  endtask

  // a latency against a limit held through the whole PPDU
  task automatic limit_value_trial(input integer p, input integer tag, input integer limit, input integer latency);
    integer last_edge;
    reg seen;
    replay_held(p, tag);
    if (limit != limit_expected)
      write_limit(limit, 4'hF);
    last_edge = last_tone_cycle[tag] + latency;
    hold_until(last_edge);
    finish_held(tag, last_edge);
    over_result(tag, latency > limit, $sformatf("latency %0d against LATENCY_LIMIT %0d", latency, limit), seen);
  endtask

  // LATENCY_LIMIT moves between the latency and one below it, taking effect offset cycles after the edge that
  // takes the last word. The PPDU is judged on the new value up to an offset of COMPARE_CYCLE - 1.
  task automatic limit_trial(input integer p, input integer tag, input integer offset, input bit raise, output reg seen);
    integer offer;
    integer update;
    integer last_edge;
    integer latency;
    reg [15:0] old_limit;
    reg [15:0] new_limit;
    replay_held(p, tag);
    axi_lock();
    next_aclk_edge();
    offer = cycle + 600;
    update = offer + update_lag;
    last_edge = update - offset;
    latency = last_edge - last_tone_cycle[tag];
    old_limit = raise ? latency - 1 : latency;
    new_limit = raise ? latency : latency - 1;
    axi_write_raw_now(LATENCY_LIMIT, old_limit);
    hold_until(last_edge);
    wait_until_cycle(offer);
    axi_write_raw_now(LATENCY_LIMIT, new_limit);
    axi_unlock();
    if (axi_b_rise_cycle != update)
      fail("stimulus", $sformatf("latency_over: LATENCY_LIMIT write took effect at edge %0d, planned %0d", axi_b_rise_cycle, update));
    finish_held(tag, last_edge);
    limit_expected = new_limit;
    over_result(tag, latency > ((offset <= COMPARE_CYCLE - 1) ? new_limit : old_limit),
                $sformatf("LATENCY_LIMIT %0d to %0d, effective %0d cycles after the last word", old_limit, new_limit, offset), seen);
  endtask

  // a clear of LATENCY_OVER acting offset cycles after the cycle that takes the last word, under a limit of 0.
  // The set in the comparison cycle wins over a clear in the same cycle.
  task automatic clear_trial(input integer p, input integer tag, input integer offset, output reg seen);
    integer offer;
    integer update;
    integer last_edge;
    replay_held(p, tag);
    axi_lock();
    next_aclk_edge();
    offer = cycle + 600;
    update = offer + clear_lag;
    last_edge = update - offset;
    axi_write_raw_now(LATENCY_LIMIT, 32'd0);
    limit_expected = 16'd0;
    hold_until(last_edge);
    wait_until_cycle(offer);
    axi_write_raw_now(STATUS, {26'd0, LATENCY_OVER});
    axi_unlock();
    if (axi_b_rise_cycle != update)
      fail("stimulus", $sformatf("latency_over: STATUS clear took effect at edge %0d, planned %0d", axi_b_rise_cycle, update));
    finish_held(tag, last_edge);
    over_result(tag, offset <= COMPARE_CYCLE - 1, $sformatf("clear effective %0d cycles after the last word", offset), seen);
  endtask

  // a STATUS read whose address is accepted offset cycles after the edge that takes the last word, under a limit
  // of 0. Up to the edge that ends the cycle of the comparison, the read misses the PPDU's result.
  task automatic read_trial(input integer p, input integer tag, input integer offset, output reg seen);
    integer offer;
    integer accept;
    integer last_edge;
    reg expected;
    reg after;
    replay_held(p, tag);
    if (limit_expected != 16'd0)
      write_limit(32'd0, 4'hF);
    axi_lock();
    next_aclk_edge();
    offer = cycle + 600;
    accept = offer + read_lag;
    last_edge = accept - offset;
    hold_until(last_edge);
    wait_until_cycle(offer);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = STATUS;
    s_axi_rready = 1'b1;
    axi_complete(1'b0, 1'b1);
    axi_unlock();
    if (axi_ar_cycle != accept)
      fail("stimulus", $sformatf("latency_over: STATUS read accepted at edge %0d, planned %0d", axi_ar_cycle, accept));
    seen = axi_r_data[5];
    expected = offset > COMPARE_CYCLE;
    if (seen !== expected)
      fail("latency_over", $sformatf("PPDU %0d: STATUS read accepted %0d cycles after the last word returned LATENCY_OVER %0d, expected %0d",
                                     tag, offset, seen, expected));
    finish_held(tag, last_edge);
    over_result(tag, 1'b1, "after a timed read", after);
  endtask

  // a LAST_LATENCY read whose address is accepted offset cycles after the edge that takes the last word. The
  // register takes the latency at the edge that ends TAKE_CYCLE, so a read accepted at or before it returns the
  // previous PPDU's.
  task automatic last_latency_trial(input integer p, input integer tag, input integer offset);
    integer offer;
    integer accept;
    integer last_edge;
    integer latency;
    reg [31:0] expected;
    reg after;
    replay_held(p, tag);
    axi_lock();
    next_aclk_edge();
    offer = cycle + 600;
    accept = offer + read_lag;
    last_edge = accept - offset;
    latency = last_edge - last_tone_cycle[tag];
    expected = (offset > TAKE_CYCLE) ? latency : ready_of_tag[tag - 1];
    hold_until(last_edge);
    wait_until_cycle(offer);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = LAST_LATENCY;
    s_axi_rready = 1'b1;
    axi_complete(1'b0, 1'b1);
    axi_unlock();
    if (axi_ar_cycle != accept)
      fail("stimulus", $sformatf("latency_over: LAST_LATENCY read accepted at edge %0d, planned %0d", axi_ar_cycle, accept));
    if (axi_r_data !== expected)
      fail("last_latency", $sformatf("PPDU %0d: LAST_LATENCY read accepted %0d cycles after the last word returned %0d, expected %0d",
                                     tag, offset, axi_r_data, expected));
    finish_held(tag, last_edge);
    over_result(tag, latency > limit_expected, "after a timed LAST_LATENCY read", after);
  endtask

  // the first PPDU of the case again and again, with its read-out held so that its latency and last word fall
  // where each trial needs them. Alone in the block, it keeps the latency that the schedule gives it.
  task automatic latency_sweep;
    integer p;
    integer tag;
    integer offset;
    reg seen;
    string pattern;
    p = 0;
    tag = ppdus;
    write_config(config_mem[p], 1'b1);
    est_ready_mode = 3;
    est_release_cycle = 32'h7FFF_FFFF;
    expect_register(LATENCY_LIMIT, ALL, LATENCY_LIMIT_RESET, "latency_over", "LATENCY_LIMIT reset value before the trials");

    // the reset limit, equalled and passed by one
    limit_value_trial(p, tag, LATENCY_LIMIT_RESET, LATENCY_LIMIT_RESET);
    limit_value_trial(p, tag + 1, LATENCY_LIMIT_RESET, LATENCY_LIMIT_RESET + 1);
    tag = tag + 2;

    // the largest limit, against the wider LAST_LATENCY
    limit_value_trial(p, tag, 65535, 65535);
    limit_value_trial(p, tag + 1, 65535, 65536);
    tag = tag + 2;

    measure_lags();

    pattern = "";
    for (offset = -1; offset <= 3; offset = offset + 1) begin
      limit_trial(p, tag, offset, 1'b0, seen);
      pattern = {pattern, seen ? "1" : "0"};
      tag = tag + 1;
    end
    $display("latency_over: LATENCY_LIMIT lowered to the latency less 1, effective -1..3 cycles from the last word: %s", pattern);

    pattern = "";
    for (offset = 0; offset <= 3; offset = offset + 1) begin
      limit_trial(p, tag, offset, 1'b1, seen);
      pattern = {pattern, seen ? "1" : "0"};
      tag = tag + 1;
    end
    $display("latency_over: LATENCY_LIMIT raised to the latency, effective 0..3 cycles from the last word: %s", pattern);

    pattern = "";
    for (offset = -1; offset <= 3; offset = offset + 1) begin
      clear_trial(p, tag, offset, seen);
      pattern = {pattern, seen ? "1" : "0"};
      tag = tag + 1;
    end
    $display("latency_over: LATENCY_OVER after a clear effective -1..3 cycles from the last word: %s", pattern);

    pattern = "";
    for (offset = 1; offset <= 4; offset = offset + 1) begin
      read_trial(p, tag, offset, seen);
      pattern = {pattern, seen ? "1" : "0"};
      tag = tag + 1;
    end
    $display("latency_over: STATUS read with its address accepted 1..4 cycles after the last word: %s", pattern);

    for (offset = 0; offset <= 3; offset = offset + 1) begin
      last_latency_trial(p, tag, offset);
      tag = tag + 1;
    end

    write_limit(LATENCY_LIMIT_RESET, 4'hF);
    est_ready_mode = 0;
  endtask

  // rst_n alone: in descriptor traffic, in tone traffic and during a read-out
  task automatic run_reset_core;
    reg [31:0] value;
    integer words_before;
    integer release_cycle;
    integer beats_before;
    if (ppdus < 3) begin
      fail("case", "reset_core needs a case with three PPDUs");
      return;
    end
    expect_case();
    check_parameters();
    write_config(config_mem[0], 1'b1);
    write_limit(32'd4000, 4'hF);
    last_gate[0] = 1'b1;
    fork
      config_writer(1, 2);
    join_none

    // in the first descriptor
    next_edge();
    fork
      desc_thread(0, 2, 0);
      tone_thread(0, 2, 0);
    join_none
    while (beats_total < 3)
      next_edge();
    core_reset_hold(8);
    offer_first_access(LATENCY_LIMIT, 1'b0, 12'd0, 32'd0);
    core_release();
    beats_before = beats_total;
    release_cycle = cycle;
    fork
      desc_thread(0, 2, 0);
      tone_thread(0, 2, 0);
    join_none
    fork
      finish_first_access(1'b0, release_cycle, "reset_core", value);
      begin
        while (beats_total == beats_before)
          next_edge();
        $display("reset_core: first beat after release accepted %0d cycles after rst_n rose", last_beat_cycle - release_cycle);
      end
    join
    if (value !== {16'd0, limit_expected})
      fail("reset_core", $sformatf("LATENCY_LIMIT read in the first cycle after rst_n: 0x%08h, expected 0x%08h kept",
                                   value, limit_expected));

    // in the tones of the first PPDU
    while (tones_of_tag[0] < 300)
      next_edge();
    core_reset_hold(8);
    offer_first_access(STATUS, 1'b1, LATENCY_LIMIT, latency_mem[0] - 1);
    core_release();
    beats_before = beats_total;
    release_cycle = cycle;
    fork
      desc_thread(0, 2, 0);
      tone_thread(0, 2, 0);
    join_none
    fork
      finish_first_access(1'b1, release_cycle, "reset_core", value);
      begin
        while (beats_total == beats_before)
          next_edge();
        $display("reset_core: first beat after release accepted %0d cycles after rst_n rose", last_beat_cycle - release_cycle);
      end
    join
    limit_expected = latency_mem[0] - 1;
    if (value[5:0] !== 6'd0)
      fail("reset_core", $sformatf("sticky bits 0x%02h read in the first cycle after rst_n, expected 0", value[5:0]));
    expect_register(LATENCY_LIMIT, ALL, {16'd0, limit_expected}, "reset_core", "LATENCY_LIMIT written in the first cycle after rst_n");

    // during the read-out of the second PPDU, with the third one committed
    while (!(est_tag == 1 && est_word >= 120) && est_tag < 2)
      next_edge();
    while (!last_gate[2])
      next_edge();
    if (!over_expected)
      fail("stimulus", "reset_core: PPDU 0 did not reach LATENCY_LIMIT, so LATENCY_OVER is not set before the reset");
    axi_read(STATUS, value);
    if (value[5:0] !== (LATENCY_OVER | DESC_FRAMING))
      fail("reset_core", $sformatf("sticky bits 0x%02h before the reset, expected 0x%02h", value[5:0], LATENCY_OVER | DESC_FRAMING));
    while (!(est_tag == 1 && est_word >= 200) && est_tag < 2)
      next_edge();
    // the reset must also drop the descriptor held for the next PPDU
    axi_read(STATUS, value);
    if (value[11] !== 1'b1)
      fail("stimulus", "reset_core: no descriptor held for PPDU 2 before the reset in the read-out");
    $display("reset_core: descriptor of PPDU 2 held and %0d of its tones taken at the reset", tones_of_tag[2]);
    if (est_tag != 1 || !est_valid_seen)
      fail("stimulus", "reset_core: the read-out of the second PPDU was not running at the reset");
    words_before = est_word;
    core_reset_hold(8);
    offer_first_access(STATUS, 1'b1, LATENCY_LIMIT, latency_mem[2]);
    core_release();
    est_tag = 2;
    est_word = 0;
    mismatch_main[2] = 0;
    finish_first_access(1'b1, cycle, "reset_core", value);
    limit_expected = latency_mem[2];
    if (value[5:0] !== 6'd0)
      fail("reset_core", $sformatf("sticky bits 0x%02h read in the first cycle after rst_n, expected LATENCY_OVER and the others dropped", value[5:0]));
    axi_read(STATUS, value);
    if (value[11] !== 1'b0)
      fail("reset_core", "DESC_FULL still set after rst_n; the held descriptor was not dropped");
    beats_before = beats_total;
    release_cycle = cycle;
    $display("reset_core: read-out of PPDU 1 cut after %0d words, PPDU 2 sent again", words_before);
    // the pending configuration of PPDU 2 survives, so it is not written again
    fork
      desc_thread(2, -1, 0);
      tone_thread(2, 2, 0);
    join_none

    expect_register(TAP_WINDOW, 32'h007F_01FF, config_mem[2][31:0], "reset_core", "shadow kept through rst_n");
    expect_register(SCALE_INVERSE, 32'h1FF, {23'd0, config_mem[2][40:32]}, "reset_core", "shadow kept through rst_n");
    expect_register(SCALE_FORWARD, 32'h1FF, {23'd0, config_mem[2][56:48]}, "reset_core", "shadow kept through rst_n");
    expect_sticky(5'd0, "reset_core", "sticky bits dropped by rst_n");
    expect_register(PPDU_COUNT, ALL, 32'd0, "reset_core", "PPDU counter dropped by rst_n");
    expect_register(LAST_LATENCY, ALL, 32'd0, "reset_core", "latency dropped by rst_n");
    expect_register(LATENCY_LIMIT, ALL, {16'd0, limit_expected}, "reset_core", "LATENCY_LIMIT written in the first cycle after rst_n");
    while (beats_total == beats_before)
      next_edge();
    $display("reset_core: first beat after release accepted %0d cycles after rst_n rose", last_beat_cycle - release_cycle);

    // during the rounds of PPDU 2, which is then sent once more
    while (!last_tone_seen[2])
      next_edge();
    wait_cycles(3000);
    if (est_tag != 2 || est_word != 0 || ppdu_done[2])
      fail("stimulus", "reset_core: PPDU 2 was not in its rounds at the reset");
    core_reset_hold(8);
    offer_first_access(LATENCY_LIMIT, 1'b0, 12'd0, 32'd0);
    core_release();
    est_tag = 2;
    est_word = 0;
    mismatch_main[2] = 0;
    beats_before = beats_total;
    release_cycle = cycle;
    $display("reset_core: PPDU 2 stopped in its rounds and sent again");
    fork
      desc_thread(2, -1, 0);
      tone_thread(2, 2, 0);
    join_none
    fork
      finish_first_access(1'b0, release_cycle, "reset_core", value);
      begin
        while (beats_total == beats_before)
          next_edge();
        $display("reset_core: first beat after release accepted %0d cycles after rst_n rose", last_beat_cycle - release_cycle);
      end
    join
    if (value !== {16'd0, limit_expected})
      fail("reset_core", $sformatf("LATENCY_LIMIT read in the first cycle after rst_n: 0x%08h, expected 0x%08h kept",
                                   value, limit_expected));
    wait_ppdu(2);
    final_status(case_status);

    reset_compare_sweep(0, ppdus);
    final_status(5'd0);
  endtask

  // rst_n asserted after edge assert_cycle; returns at the edge that ends the first cycle in which desc_ready
  // is low, which is the first cycle in which the core is in reset
  task automatic core_reset_at(input integer assert_cycle, output integer reached);
    wait_until_cycle(assert_cycle);
    if (cycle != assert_cycle)
      fail("stimulus", $sformatf("reset_compare: rst_n planned after edge %0d, asserted after %0d", assert_cycle, cycle));
    if (!desc_ready_seen)
      fail("stimulus", "reset_compare: desc_ready already low when rst_n was asserted");
    rst_n = 1'b0;
    core_epoch = core_epoch + 1;
    do
      next_edge();
    while (desc_ready_seen && cycle < assert_cycle + 16);
    reached = cycle;
  endtask

  task automatic core_reset_end;
    wait_cycles(8);
    core_release();
    core_epoch = core_epoch + 1;
    over_expected = 1'b0;
  endtask

  // a held PPDU under LATENCY_LIMIT 0, with the core first in reset in cycle A+offset
  task automatic reset_compare_trial(input integer p, input integer tag, input integer offset, input integer lag);
    integer last_edge;
    integer reached;
    reg [31:0] value;
    replay_held(p, tag);
    last_edge = cycle + 600;
    hold_until(last_edge);
    core_reset_at(last_edge + offset - lag, reached);
    if (reached != last_edge + offset)
      fail("stimulus", $sformatf("reset_compare: core first in reset in the cycle ending at edge %0d, planned %0d",
                                 reached, last_edge + offset));
    wait_ppdu(tag);
    if (est_last_cycle[tag] != last_edge)
      fail("stimulus", $sformatf("reset_compare: PPDU %0d ended at edge %0d, planned %0d", tag, est_last_cycle[tag], last_edge));
    est_release_cycle = 32'h7FFF_FFFF;
    core_reset_end();
    wait_cycles(4);
    axi_read(STATUS, value);
    if (value[5:0] !== 6'd0)
      fail("reset_compare", $sformatf("PPDU %0d above LATENCY_LIMIT 0, core in reset from cycle A+%0d: sticky bits 0x%02h after the release, expected 0 with the comparison dropped",
                                      tag, offset, value[5:0]));
    expect_register(LAST_LATENCY, ALL, 32'd0, "reset_compare", "latency dropped by rst_n");
    expect_register(PPDU_COUNT, ALL, 32'd0, "reset_compare", "PPDU counter dropped by rst_n");
  endtask

  task automatic reset_compare_sweep(input integer p, input integer first_tag);
    integer reached;
    integer start;
    integer lag;
    integer offset;
    integer tag;
    reg [31:0] value;
    write_config(config_mem[p], 1'b1);
    write_limit(32'd0, 4'hF);

    // the lag from rst_n to the core, seen at desc_ready while the next-PPDU set is empty
    start = cycle + 2;
    core_reset_at(start, reached);
    lag = reached - start;
    core_reset_end();
    $display("reset_compare: rst_n asserted after edge %0d puts the core in reset in the cycle ending at edge %0d", start, reached);

    est_ready_mode = 3;
    est_release_cycle = 32'h7FFF_FFFF;
    tag = first_tag;
    for (offset = 1; offset <= COMPARE_CYCLE; offset = offset + 1) begin
      reset_compare_trial(p, tag, offset, lag);
      tag = tag + 1;
    end

    // the next PPDU is compared as usual
    replay_held(p, tag);
    hold_until(cycle + 600);
    wait_ppdu(tag);
    est_release_cycle = 32'h7FFF_FFFF;
    wait_cycles(4);
    axi_read(STATUS, value);
    if (value[5] !== 1'b1)
      fail("reset_compare", $sformatf("PPDU %0d after the resets, above LATENCY_LIMIT 0: LATENCY_OVER %0d, expected 1", tag, value[5]));
    est_ready_mode = 0;
  endtask

  // aresetn alone, three times: during a PPDU's rounds with a read waiting, then with a write response waiting,
  // then in a read-out with a read waiting
  task automatic run_reset_axi;
    reg [31:0] value;
    integer release_cycle;
    reg [4:0] sticky;
    if (ppdus != 2 || config_mem[0] == DEFAULT_CONFIG || config_mem[1] != DEFAULT_CONFIG) begin
      fail("case", "reset_axi needs two PPDUs, the first with its own configuration and the second with the reset one");
      return;
    end
    sticky = case_status[4:0] | DESC_FRAMING;
    expect_case();
    check_parameters();
    write_config(config_mem[0], 1'b1);
    last_gate[0] = 1'b1;
    next_edge();
    fork
      desc_thread(0, 0, 0);
      tone_thread(0, 1, 0);
    join_none
    while (!last_tone_seen[0])
      next_edge();
    wait_cycles(2500);

    // the reset must drop this pending set before PPDU 1 starts
    write_config({7'd0, 9'h10F, 7'd0, 9'h0F0, 9'd0, 7'h20, 7'd0, 9'h123}, 1'b1);

    axi_lock();
    next_aclk_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = SCALE_INVERSE;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ID;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    axi_wait_offered(1'b1, 1'b0, 1'b1);
    while (!axi_rvalid_seen)
      next_aclk_edge();
    next_edge();
    aresetn = 1'b0;
    $display("aresetn asserted at cycle %0d with a write address accepted and read data waiting", cycle);
    next_aclk_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = TAP_WINDOW;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0033_0033;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = SCALE_FORWARD;
    s_axi_rready = 1'b1;
    repeat (8)
      next_aclk_edge();
    aresetn = 1'b1;
    release_cycle = cycle;
    // PPDU 0 ends under the limit written here
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = LATENCY_LIMIT;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = latency_mem[0] - 1;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = TAP_WINDOW;
    s_axi_rready = 1'b1;
    axi_complete(1'b1, 1'b1);
    $display("reset_axi: read in the first cycle after release accepted %0d cycles after aresetn rose",
             axi_ar_cycle - release_cycle);
    $display("reset_axi: write in the first cycle after release accepted %0d cycles after aresetn rose",
             (axi_aw_cycle > axi_w_cycle ? axi_aw_cycle : axi_w_cycle) - release_cycle);
    if (axi_r_data !== TAP_WINDOW_RESET)
      fail("reset_axi", $sformatf("first read after aresetn: TAP_WINDOW 0x%08h, expected 0x%08h", axi_r_data, TAP_WINDOW_RESET));
    axi_unlock();
    limit_expected = latency_mem[0] - 1;

    expect_register(SCALE_INVERSE, ALL, SCALE_INVERSE_RESET, "reset_axi", "register back to its reset value");
    expect_register(SCALE_FORWARD, ALL, SCALE_FORWARD_RESET, "reset_axi", "register back to its reset value");
    expect_register(TAP_WINDOW, ALL, TAP_WINDOW_RESET, "reset_axi", "register back to its reset value");
    expect_register(ID, ALL, ID_VALUE, "reset_axi", "identification after aresetn");
    expect_sticky(DESC_FRAMING, "reset_axi", "sticky bits kept through aresetn");
    expect_register(PPDU_COUNT, ALL, 32'd0, "reset_axi", "PPDU counter kept through aresetn");
    expect_register(LATENCY_LIMIT, ALL, {16'd0, limit_expected}, "reset_axi", "LATENCY_LIMIT written in the first cycle after aresetn");
    // PPDU 1 latches the pending set, which the reset has restored
    last_gate[1] = 1'b1;

    wait_ppdu(0);
    wait_checks();
    while (!last_tone_seen[1])
      next_edge();
    wait_cycles(1500);
    if (ppdu_done[1])
      fail("stimulus", "reset_axi: the second PPDU ended before the second reset");

    axi_lock();
    next_aclk_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = TAP_WINDOW;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0022_0022;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    axi_wait_offered(1'b1, 1'b1, 1'b0);
    while (!axi_bvalid_seen)
      next_aclk_edge();
    next_edge();
    aresetn = 1'b0;
    $display("aresetn asserted at cycle %0d with a write response waiting", cycle);
    next_aclk_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = SCALE_FORWARD;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0000_00AA;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ID;
    s_axi_rready = 1'b1;
    repeat (8)
      next_aclk_edge();
    next_edge();
    aresetn = 1'b1;
    release_cycle = cycle;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = STATUS;
    s_axi_rready = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = TAP_WINDOW;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0010_0010;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    axi_complete(1'b1, 1'b1);
    $display("reset_axi: write in the first cycle after release accepted %0d cycles after aresetn rose",
             (axi_aw_cycle > axi_w_cycle ? axi_aw_cycle : axi_w_cycle) - release_cycle);
    $display("reset_axi: read in the first cycle after release accepted %0d cycles after aresetn rose",
             axi_ar_cycle - release_cycle);
    axi_unlock();
    if (!over_expected)
      fail("stimulus", "reset_axi: PPDU 0 did not set LATENCY_OVER before the second reset");
    if (axi_r_data[5:0] !== (LATENCY_OVER | DESC_FRAMING))
      fail("reset_axi", $sformatf("sticky bits 0x%02h read in the first cycle after aresetn, expected 0x%02h kept",
                                  axi_r_data[5:0], LATENCY_OVER | DESC_FRAMING));

    expect_register(TAP_WINDOW, ALL, 32'h0010_0010, "reset_axi", "write in the first cycle after aresetn");
    expect_register(SCALE_FORWARD, ALL, SCALE_FORWARD_RESET, "reset_axi", "write offered during aresetn must not land");
    expect_register(SCALE_INVERSE, ALL, SCALE_INVERSE_RESET, "reset_axi", "register back to its reset value");
    expect_register(LATENCY_LIMIT, ALL, LATENCY_LIMIT_RESET, "reset_axi", "LATENCY_LIMIT back to its reset value");
    expect_sticky(LATENCY_OVER | DESC_FRAMING, "reset_axi", "sticky bits kept through aresetn");
    expect_register(PPDU_COUNT, ALL, 32'd1, "reset_axi", "PPDU counter kept through aresetn");
    expect_register(LAST_LATENCY, ALL, ready_of_tag[0], "reset_axi", "latency kept through aresetn");
    clear_over();
    expect_sticky(DESC_FRAMING, "reset_axi", "LATENCY_OVER cleared by writing 1");

    // the third reset must take this limit back to 15,000 before PPDU 1 ends
    write_limit(32'd100, 4'hF);
    while (!(est_tag == 1 && est_word >= 100) && !ppdu_done[1])
      next_edge();
    if (ppdu_done[1])
      fail("stimulus", "reset_axi: the second PPDU ended before the third reset");
    axi_lock();
    next_aclk_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = LATENCY_LIMIT;
    s_axi_rready = 1'b0;
    axi_wait_offered(1'b0, 1'b0, 1'b1);
    while (!axi_rvalid_seen)
      next_aclk_edge();
    next_edge();
    aresetn = 1'b0;
    $display("aresetn asserted at cycle %0d in the read-out of PPDU 1, word %0d, with read data waiting", cycle, est_word);
    repeat (8)
      next_aclk_edge();
    aresetn = 1'b1;
    release_cycle = cycle;
    // a read and a write of LATENCY_LIMIT offered together: the read returns the value before the write
    s_axi_arvalid = 1'b1;
    s_axi_araddr = LATENCY_LIMIT;
    s_axi_rready = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = LATENCY_LIMIT;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0000_FFFF;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    axi_complete(1'b1, 1'b1);
    $display("reset_axi: read and write of LATENCY_LIMIT in the first cycle after release accepted %0d and %0d cycles after aresetn rose",
             axi_ar_cycle - release_cycle, (axi_aw_cycle > axi_w_cycle ? axi_aw_cycle : axi_w_cycle) - release_cycle);
    axi_unlock();
    if (axi_ar_cycle > axi_aw_cycle || axi_ar_cycle > axi_w_cycle)
      fail("stimulus", "reset_axi: the read of LATENCY_LIMIT was accepted after the write");
    if (axi_r_data !== LATENCY_LIMIT_RESET)
      fail("reset_axi", $sformatf("LATENCY_LIMIT read in the first cycle after aresetn: 0x%08h, expected the reset value 0x%08h",
                                  axi_r_data, LATENCY_LIMIT_RESET));
    limit_expected = 16'hFFFF;
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_FFFF, "reset_axi", "LATENCY_LIMIT written in the first cycle after aresetn");
    expect_sticky(DESC_FRAMING, "reset_axi", "sticky bits kept through aresetn");
    if (ppdu_done[1])
      fail("stimulus", "reset_axi: the second PPDU ended before the accesses after the third reset");

    wait_ppdu(1);
    wait_checks();
    reset_limit_sweep(0, 2);
    final_status(sticky);
  endtask

  // aresetn asserted at the start of clk cycle assert_cycle (the next aclk cycle if negative) with a write response
  // waiting, and released eight aclk cycles later
  task automatic axi_reset_with_response(input integer assert_cycle, output integer asserted);
    axi_lock();
    next_aclk_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = SCALE_FORWARD;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    axi_wait_offered(1'b1, 1'b1, 1'b0);
    while (!axi_bvalid_seen)
      next_aclk_edge();
    if (assert_cycle < 0)
      next_aclk_edge();
    else
      wait_until_cycle(assert_cycle);
    if (assert_cycle >= 0 && cycle != assert_cycle)
      fail("stimulus", $sformatf("reset_axi: aresetn planned at cycle %0d, asserted at %0d", assert_cycle, cycle));
    aresetn = 1'b0;
    asserted = cycle;
    repeat (8)
      next_aclk_edge();
    aresetn = 1'b1;
    axi_unlock();
  endtask

  // LATENCY_LIMIT one below the latency of a held PPDU, with aresetn timed so that the limit returns to 15,000
  // offset cycles after the edge that takes the last word. The comparison uses the limit held in its own cycle.
  task automatic reset_limit_trial(input integer p, input integer tag, input integer offset, input integer lag,
                                   output reg seen);
    integer reset_edge;
    integer last_edge;
    integer latency;
    integer asserted;
    reg [31:0] value;
    reg expected;
    // the previous trial's reset restored the reset configuration
    write_config(config_mem[p], 1'b1);
    replay_held(p, tag);
    reset_edge = cycle + 600;
    if (reset_edge % 2 == 0)
      reset_edge = reset_edge + 1;
    last_edge = reset_edge - offset;
    latency = last_edge - last_tone_cycle[tag];
    write_limit(latency - 1, 4'hF);
    hold_until(last_edge);
    axi_reset_with_response(reset_edge - lag, asserted);
    if (axi_b_drop_cycle != reset_edge)
      fail("stimulus", $sformatf("reset_axi: register file reset at edge %0d, planned %0d", axi_b_drop_cycle, reset_edge));
    finish_held(tag, last_edge);
    wait_cycles(4);
    axi_read(STATUS, value);
    seen = value[5];
    expected = offset >= COMPARE_CYCLE;
    if (seen !== expected)
      fail("reset_axi", $sformatf("PPDU %0d, latency %0d, LATENCY_LIMIT %0d until aresetn takes it to 15000 %0d cycles after the last word: LATENCY_OVER %0d, expected %0d",
                                  tag, latency, latency - 1, offset, seen, expected));
    expect_register(LATENCY_LIMIT, ALL, LATENCY_LIMIT_RESET, "reset_axi", "LATENCY_LIMIT after aresetn");
    clear_over();
  endtask

  task automatic reset_limit_sweep(input integer p, input integer first_tag);
    integer asserted;
    integer lag;
    integer offset;
    integer tag;
    reg seen;
    string pattern;
    axi_reset_with_response(-1, asserted);
    lag = axi_b_drop_cycle - asserted;
    $display("reset_axi: aresetn asserted at cycle %0d resets the register file at edge %0d", asserted, axi_b_drop_cycle);
    est_ready_mode = 3;
    est_release_cycle = 32'h7FFF_FFFF;
    tag = first_tag;
    pattern = "";
    for (offset = -1; offset <= 3; offset = offset + 1) begin
      reset_limit_trial(p, tag, offset, lag, seen);
      pattern = {pattern, seen ? "1" : "0"};
      tag = tag + 1;
    end
    $display("reset_axi: LATENCY_OVER with LATENCY_LIMIT reset -1..3 cycles after the last word: %s", pattern);
    est_ready_mode = 0;
  endtask

  // each PPDU uses one whole configuration
  task automatic run_config_change;
    integer commit_cycle;
    if (!have_alt || ppdus != 3) begin
      fail("case", "config_change needs three PPDUs and expect_alt.hex");
      return;
    end
    expect_case();
    accept_tag[0] = 0;
    accept_tag[1] = 1;
    accept_tag[2] = 2;
    check_parameters();

    // PPDU 0: committed long before its start
    write_config(config_mem[0], 1'b1);
    last_gate[0] = 1'b1;
    next_edge();
    fork
      desc_thread(0, -1, 0);
      tone_thread(0, 2, 0);
    join_none

    // PPDU 1: the inverse schedule before its start, the forward schedule and the commit just after it
    while (!first_tone_seen[1])
      next_edge();
    axi_write(TAP_WINDOW, config_mem[1][31:0] & 32'h007F_01FF);
    axi_write(SCALE_INVERSE, {23'd0, config_mem[1][40:32]});
    wait_ppdu(0);
    last_gate[1] = 1'b1;
    while (!last_tone_seen[1])
      next_edge();
    axi_write(SCALE_FORWARD, {23'd0, config_mem[1][56:48]});
    axi_write(CONTROL, 32'd1);
    commit_cycle = axi_w_cycle;
    $display("config_change: PPDU 1 commit accepted %0d cycles after its last tone", commit_cycle - last_tone_cycle[1]);

    // PPDU 2: the whole shadow set before its start, the commit long after it
    while (!first_tone_seen[2])
      next_edge();
    write_config(config_mem[2], 1'b0);
    wait_ppdu(1);
    last_gate[2] = 1'b1;
    while (!last_tone_seen[2])
      next_edge();
    wait_cycles(300);
    axi_write(CONTROL, 32'd1);
    wait_ppdu(2);
    commit_sweep();
    final_status(case_status);
  endtask

  // PPDUs 1 and 2 again, each with the configuration of the PPDU before it pending and its own committed
  // at a swept distance from its last tone; the outcome may change once, from the new set to the old
  task automatic commit_sweep;
    integer trial;
    integer tag;
    integer p;
    integer d;
    integer i;
    integer offer;
    integer lag;
    integer handshake;
    integer tone_edge;
    integer last_change;
    reg kept_old [0:14];
    integer distance [0:14];
    string pattern;
    for (trial = 0; trial < 15; trial = trial + 1)
      distance[trial] = (trial == 0) ? -12 : (trial == 14) ? 40 : trial - 5;

    axi_lock();
    next_aclk_edge();
    offer = cycle;
    axi_write_raw_now(SCALE_FORWARD, {23'd0, config_mem[2][56:48]});
    lag = axi_w_cycle - offer;
    axi_unlock();

    est_tag_end = 3 + 15;
    for (trial = 0; trial < 15; trial = trial + 1) begin
      tag = 3 + trial;
      p = 1 + (trial % 2);
      d = distance[trial];
      source_of_tag[tag] = p;
      compare_tag[tag] = 1'b1;
      accept_tag[tag] = (d <= -12) ? 0 : (d >= 40) ? 2 : 1;
      mismatch_main[tag] = 0;
      mismatch_alt[tag] = 0;
      ppdu_done[tag] = 1'b0;

      write_config(config_mem[p - 1], 1'b1);
      write_config(config_mem[p], 1'b0);
      send_beats(ppdu_beat_first[p], ppdu_beat_count[p], 0);
      for (i = ppdu_tone_first[p]; i < ppdu_tone_first[p] + ppdu_tone_count[p] - 1; i = i + 1)
        send_tone(tone_mem[i], tag);
      wait_ppdu(tag - 1);
      wait_cycles(8);

      axi_lock();
      next_aclk_edge();
      offer = cycle + 64;
      handshake = offer + lag;
      tone_edge = handshake - d;
      fork
        begin
          wait_until_cycle(offer);
          axi_write_raw_now(CONTROL, 32'd1);
        end
        begin
          wait_until_cycle(tone_edge - 1);
          send_tone(tone_mem[ppdu_tone_first[p] + ppdu_tone_count[p] - 1], tag);
        end
      join
      axi_unlock();
      if (axi_w_cycle != handshake || axi_aw_cycle != handshake || last_tone_cycle[tag] != tone_edge)
        fail("stimulus", $sformatf("config_change: commit at edge %0d (planned %0d), last tone at %0d (planned %0d)",
                                   axi_w_cycle, handshake, last_tone_cycle[tag], tone_edge));
    end
    for (trial = 0; trial < 15; trial = trial + 1) begin
      wait_ppdu(3 + trial);
      kept_old[trial] = mismatch_main[3 + trial] != 0;
    end

    pattern = "";
    last_change = 0;
    for (trial = 0; trial < 15; trial = trial + 1) begin
      pattern = {pattern, kept_old[trial] ? "o" : "n"};
      if (trial > 0 && kept_old[trial - 1] && !kept_old[trial])
        fail("config_change", $sformatf("a commit later than one that came too late was taken: %s", pattern));
      if (trial > 0 && !kept_old[trial - 1] && kept_old[trial])
        last_change = distance[trial];
    end
    $display("config_change: commit at -12, -4..8 and 40 cycles from the last tone, n new and o old set: %s", pattern);
    $display("config_change: the first commit too late for its PPDU came %0d cycles after the last tone", last_change);
  endtask

  // error stimulus timed to one clk phase; tags from OWN_TAG
  task automatic own_tone(input [1:0] symbol, input [8:0] tone, input [31:0] data, input last, input integer tag);
    send_tone({last, 1'b0, symbol, 3'd0, tone, data}, tag);
  endtask

  task automatic phase_tone(input [1:0] symbol, input [8:0] tone, input [31:0] data, input last,
                            input integer tag, input bit on_aclk_edge, input string what);
    integer planned;
    wait_cycles(4);
    while (!tone_ready_seen)
      next_edge();
    align(1, on_aclk_edge);
    planned = cycle + 1;
    own_tone(symbol, tone, data, last, tag);
    if (last_tone_accept_cycle != planned)
      fail("stimulus", $sformatf("errors: %s accepted at edge %0d, planned %0d", what, last_tone_accept_cycle, planned));
  endtask

  task automatic clear_sticky(input [4:0] bits);
    axi_write(STATUS, {27'd0, bits});
  endtask

  task automatic phase_errors(input bit on_aclk_edge);
    integer tag;
    integer k;
    integer planned;
    reg [31:0] value;
    string phase;
    tag = OWN_TAG + on_aclk_edge;
    phase = on_aclk_edge ? "on an aclk edge" : "between aclk edges";
    compare_tag[tag] = 1'b0;
    ppdu_done[tag] = 1'b0;
    expect_sticky(5'd0, "errors", $sformatf("clean before the errors %s", phase));

    // framing: desc_last on the third beat
    wait_cycles(4);
    while (!desc_ready_seen)
      next_edge();
    align(3, on_aclk_edge);
    planned = cycle + 3;
    send_beat(64'h0123_4567_89AB_CDE5, 1'b0);
    send_beat(64'h0, 1'b0);
    send_beat(64'h0, 1'b1);
    if (last_beat_cycle != planned)
      fail("stimulus", $sformatf("errors: framing beat accepted at edge %0d, planned %0d", last_beat_cycle, planned));
    wait_cycles(12);
    expect_sticky(DESC_FRAMING, "errors", $sformatf("DESC_FRAMING set %s", phase));
    clear_sticky(DESC_FRAMING);
    expect_sticky(5'd0, "errors", "DESC_FRAMING cleared by writing 1");

    // two users, two symbols, no leakage
    send_beat(64'h5, 1'b0);
    for (k = 1; k < 6; k = k + 1)
      send_beat(64'h0, 1'b0);
    send_beat(64'h0, 1'b1);

    // symbol 0, with a full-scale tone 100
    for (k = 0; k < 512; k = k + 1)
      own_tone(2'd0, k, k == 100 ? 32'h7FFF_0000 : 32'h0, 1'b0, tag);
    for (k = 0; k < 100; k = k + 1)
      own_tone(2'd1, k, 32'h0, 1'b0, tag);
    wait_cycles(12);
    expect_sticky(5'd0, "errors", "no error before the saturating tone");

    // the second full-scale tone saturates user 1 of tone 100
    phase_tone(2'd1, 9'd100, 32'h7FFF_0000, 1'b0, tag, on_aclk_edge, "saturating tone");
    wait_cycles(12);
    expect_sticky(DESPREAD_SAT, "errors", $sformatf("DESPREAD_SAT set %s", phase));
    clear_sticky(DESPREAD_SAT);
    expect_sticky(5'd0, "errors", "DESPREAD_SAT cleared by writing 1");

    for (k = 101; k < 200; k = k + 1)
      own_tone(2'd1, k, 32'h0, 1'b0, tag);

    // a symbol-0 tone inside symbol 1; its data is zero, so the despread memory is not disturbed
    phase_tone(2'd0, 9'd5, 32'h0, 1'b0, tag, on_aclk_edge, "tone with the wrong symbol");
    wait_cycles(12);
    expect_sticky(SYMBOL_INDEX, "errors", $sformatf("SYMBOL_INDEX set %s", phase));
    clear_sticky(SYMBOL_INDEX);
    expect_sticky(5'd0, "errors", "SYMBOL_INDEX cleared by writing 1");

    for (k = 200; k < 300; k = k + 1)
      own_tone(2'd1, k, 32'h0, 1'b0, tag);

    // the PPDU ends 210 tones short; the engine is idle, so its rounds start at a fixed distance from this tone
    if (on_aclk_edge)
      wait_ppdu(OWN_TAG);
    phase_tone(2'd1, 9'd300, 32'h0, 1'b1, tag, on_aclk_edge, "last tone");
    wait_cycles(4);
    axi_read(STATUS, value);
    if ((value[4:0] & ~ENGINE_SAT) !== TONE_COUNT)
      fail("errors", $sformatf("TONE_COUNT %s: sticky bits 0x%02h, expected 0x%02h", phase, value[4:0], TONE_COUNT));
    clear_sticky(TONE_COUNT);
    axi_read(STATUS, value);
    if ((value[4:0] & ~ENGINE_SAT) !== 5'd0)
      fail("errors", $sformatf("TONE_COUNT cleared by writing 1: sticky bits 0x%02h", value[4:0]));

    // tone 100 of user 1 saturates the engine input in each round
    wait_ppdu(tag);
    expect_sticky(ENGINE_SAT, "errors", $sformatf("ENGINE_SAT with the PPDU started %s", phase));
    clear_sticky(ENGINE_SAT);
    expect_sticky(5'd0, "errors", "ENGINE_SAT cleared by writing 1");
  endtask

  // sweeps a one-beat framing error across a write of 1 to DESC_FRAMING
  task automatic clear_sweep;
    integer d;
    integer offer;
    integer lag;
    integer handshake;
    integer event_edge;
    integer first_set;
    reg [31:0] value;
    reg outcome [-12:12];
    reg monotonic;
    string pattern;

    // handshake lag of a write offered on an aclk edge
    axi_lock();
    next_aclk_edge();
    offer = cycle;
    axi_write_raw_now(STATUS, 32'd0);
    lag = axi_w_cycle - offer;
    axi_unlock();

    for (d = -12; d <= 12; d = d + 1) begin
      send_beat(64'h0, 1'b1);
      wait_cycles(16);
      axi_lock();
      next_aclk_edge();
      offer = cycle + 16;
      handshake = offer + lag;
      event_edge = handshake + d;
      fork
        begin
          wait_until_cycle(offer);
          axi_write_raw_now(STATUS, {27'd0, DESC_FRAMING});
        end
        begin
          wait_until_cycle(event_edge - 1);
          send_beat(64'h0, 1'b1);
        end
      join
      axi_unlock();
      if (axi_w_cycle != handshake || last_beat_cycle != event_edge)
        fail("stimulus", $sformatf("errors: clear sweep step %0d: write at edge %0d (planned %0d), error at %0d (planned %0d)",
                                   d, axi_w_cycle, handshake, last_beat_cycle, event_edge));
      wait_cycles(16);
      axi_read(STATUS, value);
      outcome[d] = value[4];
    end

    pattern = "";
    monotonic = 1'b1;
    first_set = 99;
    for (d = -12; d <= 12; d = d + 1) begin
      pattern = {pattern, outcome[d] ? "1" : "0"};
      if (outcome[d] && first_set == 99)
        first_set = d;
      if (d > -12 && outcome[d - 1] && !outcome[d])
        monotonic = 1'b0;
    end
    $display("errors: DESC_FRAMING after a clear with the error at -12..12 cycles from the write: %s", pattern);
    if (outcome[-12])
      fail("errors", "a clear written 12 cycles after an error left the bit set");
    if (!outcome[12])
      fail("errors", "an error 12 cycles after a clear was lost");
    if (!monotonic)
      fail("errors", $sformatf("an error after the clear took effect was lost: %s", pattern));
    $display("errors: the first error kept is %0d cycles from the write handshake", first_set);
    clear_sticky(DESC_FRAMING);
    expect_sticky(5'd0, "errors", "DESC_FRAMING cleared after the sweep");
  endtask

  // write with address and data offered in the current aclk cycle
  task automatic axi_write_raw_now(input [11:0] address, input [31:0] data);
    reg aw_done;
    reg w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    while (!(aw_done && w_done)) begin
      next_aclk_edge();
      if (axi_aw_fire) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (axi_w_fire) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    while (!axi_b_fire)
      next_aclk_edge();
    s_axi_bready = 1'b0;
  endtask

  task automatic run_errors;
    latency_exact = 1'b1;
    run_play(0);
    latency_exact = 1'b0;
    final_status(case_status);
    clear_sticky(5'h1F);
    est_tag = OWN_TAG;
    est_word = 0;
    est_tag_end = OWN_TAG + 2;
    phase_errors(1'b0);
    phase_errors(1'b1);
    clear_sweep();
    final_status(5'd0);
  endtask

  // registers: reset values, access types, strobes, orders and collisions
  task automatic run_registers;
    reg [31:0] value;
    reg [31:0] window;
    reg [31:0] inverse;
    reg [31:0] forward;
    integer i;
    integer completed;
    reg [31:0] limit;
    reg [11:0] unmapped [0:11];

    expect_case();
    check_parameters();

    // reset values
    expect_register(ID, ALL, ID_VALUE, "registers", "ID");
    expect_register(PARAMETERS, ALL, {24'd0, REVISION, case_width[3:0]}, "registers", "PARAMETERS");
    expect_register(CONTROL, ALL, 32'd0, "registers", "CONTROL reads 0");
    expect_register(TAP_WINDOW, ALL, TAP_WINDOW_RESET, "registers", "TAP_WINDOW reset value");
    expect_register(SCALE_INVERSE, ALL, SCALE_INVERSE_RESET, "registers", "SCALE_INVERSE reset value");
    expect_register(SCALE_FORWARD, ALL, SCALE_FORWARD_RESET, "registers", "SCALE_FORWARD reset value");
    expect_register(STATUS, ALL, 32'd0, "registers", "STATUS reset value");
    expect_register(PPDU_COUNT, ALL, 32'd0, "registers", "PPDU_COUNT reset value");
    expect_register(LAST_LATENCY, ALL, 32'd0, "registers", "LAST_LATENCY reset value");
    expect_register(LATENCY_LIMIT, ALL, LATENCY_LIMIT_RESET, "registers", "LATENCY_LIMIT reset value");

    // unmapped addresses
    unmapped[0] = 12'h824;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h02C;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h07C;
    unmapped[5] = 12'h100;
    unmapped[6] = 12'h400;
    unmapped[7] = 12'h80C;
    unmapped[8] = 12'h818;
    unmapped[9] = 12'hC00;
    unmapped[10] = 12'hFFC;
    unmapped[11] = 12'h064;
    for (i = 0; i <= 11; i = i + 1)
      expect_register(unmapped[i], ALL, 32'd0, "registers", "unmapped address reads 0");

    // read-write fields
    axi_write(TAP_WINDOW, ALL);
    expect_register(TAP_WINDOW, ALL, 32'h007F_01FF, "registers", "TAP_WINDOW fields");
    axi_write(TAP_WINDOW, 32'd0);
    expect_register(TAP_WINDOW, ALL, 32'd0, "registers", "TAP_WINDOW length 0 reads back");
    axi_write(TAP_WINDOW, 32'h0064_0005);
    expect_register(TAP_WINDOW, ALL, 32'h0064_0005, "registers", "TAP_WINDOW length 100 reads back");
    axi_write(SCALE_INVERSE, ALL);
    expect_register(SCALE_INVERSE, ALL, 32'h1FF, "registers", "SCALE_INVERSE field");
    axi_write(SCALE_INVERSE, 32'd0);
    expect_register(SCALE_INVERSE, ALL, 32'd0, "registers", "SCALE_INVERSE written 0");
    axi_write(SCALE_FORWARD, ALL);
    expect_register(SCALE_FORWARD, ALL, 32'h1FF, "registers", "SCALE_FORWARD field");
    axi_write(SCALE_FORWARD, 32'd0);
    expect_register(SCALE_FORWARD, ALL, 32'd0, "registers", "SCALE_FORWARD written 0");
    write_limit(ALL, 4'hF);
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_FFFF, "registers", "LATENCY_LIMIT 65535, bits 31:16 read 0");
    write_limit(32'd0, 4'hF);
    expect_register(LATENCY_LIMIT, ALL, 32'd0, "registers", "LATENCY_LIMIT written 0");
    write_limit(32'hA5C3_3CA5, 4'hF);
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_3CA5, "registers", "LATENCY_LIMIT field");
    write_limit(32'h0000_C35A, 4'hF);
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_C35A, "registers", "LATENCY_LIMIT field");

    // byte strobes
    axi_write(TAP_WINDOW, 32'd0);
    axi_write_strobe(TAP_WINDOW, ALL, 4'b0001);
    expect_register(TAP_WINDOW, ALL, 32'h0000_00FF, "registers", "wstrb 0001");
    axi_write_strobe(TAP_WINDOW, ALL, 4'b0010);
    expect_register(TAP_WINDOW, ALL, 32'h0000_01FF, "registers", "wstrb 0010");
    axi_write_strobe(TAP_WINDOW, ALL, 4'b0100);
    expect_register(TAP_WINDOW, ALL, 32'h007F_01FF, "registers", "wstrb 0100");
    axi_write_strobe(TAP_WINDOW, 32'd0, 4'b1000);
    expect_register(TAP_WINDOW, ALL, 32'h007F_01FF, "registers", "wstrb 1000");
    axi_write_strobe(TAP_WINDOW, 32'd0, 4'b0000);
    expect_register(TAP_WINDOW, ALL, 32'h007F_01FF, "registers", "wstrb 0000");
    axi_write_strobe(TAP_WINDOW, 32'h1234_5678, 4'b0110);
    expect_register(TAP_WINDOW, ALL, 32'h0034_00FF, "registers", "wstrb 0110");
    axi_write_strobe(SCALE_INVERSE, ALL, 4'b0010);
    expect_register(SCALE_INVERSE, ALL, 32'h100, "registers", "wstrb 0010 on SCALE_INVERSE");
    axi_write_strobe(SCALE_INVERSE, 32'd0, 4'b1100);
    expect_register(SCALE_INVERSE, ALL, 32'h100, "registers", "wstrb 1100 on SCALE_INVERSE");
    write_limit(32'd0, 4'hF);
    write_limit(ALL, 4'b0001);
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_00FF, "registers", "wstrb 0001 on LATENCY_LIMIT");
    write_limit(ALL, 4'b0010);
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_FFFF, "registers", "wstrb 0010 on LATENCY_LIMIT");
    write_limit(32'd0, 4'b1100);
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_FFFF, "registers", "wstrb 1100 on LATENCY_LIMIT");
    write_limit(32'h1234_5678, 4'b0110);
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_56FF, "registers", "wstrb 0110 on LATENCY_LIMIT");
    write_limit(32'hFFFF_00A5, 4'b1001);
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_56A5, "registers", "wstrb 1001 on LATENCY_LIMIT");
    write_limit(32'd0, 4'b0000);
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_56A5, "registers", "wstrb 0000 on LATENCY_LIMIT");

    // a write of one register with all bytes enabled leaves the others
    axi_write(SCALE_INVERSE, 32'd0);
    axi_write(SCALE_FORWARD, 32'd0);
    axi_write(TAP_WINDOW, 32'd0);
    write_limit(32'd0, 4'hF);
    axi_write(TAP_WINDOW, ALL);
    expect_register(SCALE_INVERSE, ALL, 32'd0, "registers", "a TAP_WINDOW write leaves SCALE_INVERSE");
    expect_register(SCALE_FORWARD, ALL, 32'd0, "registers", "a TAP_WINDOW write leaves SCALE_FORWARD");
    expect_register(LATENCY_LIMIT, ALL, 32'd0, "registers", "a TAP_WINDOW write leaves LATENCY_LIMIT");
    axi_write(TAP_WINDOW, 32'd0);
    write_limit(ALL, 4'hF);
    expect_register(TAP_WINDOW, ALL, 32'd0, "registers", "a LATENCY_LIMIT write leaves TAP_WINDOW");
    expect_register(SCALE_INVERSE, ALL, 32'd0, "registers", "a LATENCY_LIMIT write leaves SCALE_INVERSE");
    expect_register(SCALE_FORWARD, ALL, 32'd0, "registers", "a LATENCY_LIMIT write leaves SCALE_FORWARD");
    write_limit(32'd0, 4'hF);
    axi_write(SCALE_INVERSE, ALL);
    expect_register(SCALE_FORWARD, ALL, 32'd0, "registers", "a SCALE_INVERSE write leaves SCALE_FORWARD");
    expect_register(LATENCY_LIMIT, ALL, 32'd0, "registers", "a SCALE_INVERSE write leaves LATENCY_LIMIT");
    axi_write(SCALE_INVERSE, 32'd0);
    axi_write(SCALE_FORWARD, ALL);
    expect_register(SCALE_INVERSE, ALL, 32'd0, "registers", "a SCALE_FORWARD write leaves SCALE_INVERSE");
    expect_register(TAP_WINDOW, ALL, 32'd0, "registers", "a SCALE_FORWARD write leaves TAP_WINDOW");
    expect_register(LATENCY_LIMIT, ALL, 32'd0, "registers", "a SCALE_FORWARD write leaves LATENCY_LIMIT");
    axi_write(CONTROL, ALL);
    axi_write(STATUS, ALL);
    expect_register(TAP_WINDOW, ALL, 32'd0, "registers", "CONTROL and STATUS writes leave TAP_WINDOW");
    expect_register(SCALE_INVERSE, ALL, 32'd0, "registers", "CONTROL and STATUS writes leave SCALE_INVERSE");
    expect_register(SCALE_FORWARD, ALL, 32'h1FF, "registers", "CONTROL and STATUS writes leave SCALE_FORWARD");
    expect_register(LATENCY_LIMIT, ALL, 32'd0, "registers", "CONTROL and STATUS writes leave LATENCY_LIMIT");

    // the two low address bits are ignored
    axi_write(SCALE_INVERSE + 12'd3, 32'h0A5);
    expect_register(SCALE_INVERSE, ALL, 32'h0A5, "registers", "write to an unaligned address");
    expect_register(SCALE_INVERSE + 12'd1, ALL, 32'h0A5, "registers", "read from an unaligned address");
    axi_write(LATENCY_LIMIT + 12'd2, 32'h0000_2468);
    limit_expected = 16'h2468;
    expect_register(LATENCY_LIMIT + 12'd3, ALL, 32'h0000_2468, "registers", "LATENCY_LIMIT at an unaligned address");

    // read-only and write-only registers
    axi_write(ID, ALL);
    expect_register(ID, ALL, ID_VALUE, "registers", "ID ignores writes");
    axi_write(PARAMETERS, ALL);
    expect_register(PARAMETERS, ALL, {24'd0, REVISION, case_width[3:0]}, "registers", "PARAMETERS ignores writes");
    axi_write(PPDU_COUNT, ALL);
    expect_register(PPDU_COUNT, ALL, 32'd0, "registers", "PPDU_COUNT ignores writes");
    axi_write(LAST_LATENCY, ALL);
    expect_register(LAST_LATENCY, ALL, 32'd0, "registers", "LAST_LATENCY ignores writes");
    axi_write(CONTROL, 32'hFFFF_FFFE);
    expect_register(CONTROL, ALL, 32'd0, "registers", "CONTROL reads 0");
    axi_write(STATUS, ALL);
    expect_register(STATUS, ALL, 32'd0, "registers", "STATUS cannot be set by a write");

    // writes to unmapped addresses are ignored
    axi_read(TAP_WINDOW, window);
    axi_read(SCALE_INVERSE, inverse);
    axi_read(SCALE_FORWARD, forward);
    axi_read(LATENCY_LIMIT, limit);
    for (i = 0; i <= 11; i = i + 1)
      axi_write(unmapped[i], ALL);
    expect_register(TAP_WINDOW, ALL, window, "registers", "unmapped writes leave TAP_WINDOW");
    expect_register(SCALE_INVERSE, ALL, inverse, "registers", "unmapped writes leave SCALE_INVERSE");
    expect_register(SCALE_FORWARD, ALL, forward, "registers", "unmapped writes leave SCALE_FORWARD");
    expect_register(STATUS, ALL, 32'd0, "registers", "unmapped writes leave STATUS");
    expect_register(LATENCY_LIMIT, ALL, limit, "registers", "unmapped writes leave LATENCY_LIMIT");
    for (i = 0; i <= 11; i = i + 1)
      expect_register(unmapped[i], ALL, 32'd0, "registers", "unmapped address still reads 0");

    // address and data in either order
    axi_lock();
    axi_write_raw(TAP_WINDOW, 32'h0011_0011, 4'hF, 0, 3, 0);
    axi_unlock();
    expect_register(TAP_WINDOW, ALL, 32'h0011_0011, "registers", "write address before data");
    axi_lock();
    axi_write_raw(TAP_WINDOW, 32'h0022_0022, 4'hF, 3, 0, 0);
    axi_unlock();
    expect_register(TAP_WINDOW, ALL, 32'h0022_0022, "registers", "write data before address");
    axi_lock();
    axi_write_raw(TAP_WINDOW, 32'h0033_0033, 4'hF, 0, 0, 4);
    axi_unlock();
    expect_register(TAP_WINDOW, ALL, 32'h0033_0033, "registers", "write with a late bready");

    // a second write waits while the first response is held; a second read while read data is held
    axi_lock();
    completed = axi_b_count;
    next_aclk_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = SCALE_FORWARD;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0C3;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    axi_wait_offered(1'b1, 1'b1, 1'b0);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = SCALE_INVERSE;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h03C;
    repeat (6)
      next_aclk_edge();
    if (!axi_bvalid_seen)
      fail("registers", "no write response within six aclk cycles");
    if (axi_b_count != completed)
      fail("registers", "write response taken while bready was low");
    s_axi_bready = 1'b1;
    axi_wait_offered(1'b1, 1'b1, 1'b0);
    while (axi_b_count < completed + 2)
      next_aclk_edge();
    s_axi_bready = 1'b0;
    axi_unlock();
    expect_register(SCALE_FORWARD, ALL, 32'h0C3, "registers", "first of two writes");
    expect_register(SCALE_INVERSE, ALL, 32'h03C, "registers", "second of two writes");

    axi_lock();
    completed = axi_r_count;
    next_aclk_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = SCALE_FORWARD;
    s_axi_rready = 1'b0;
    axi_wait_offered(1'b0, 1'b0, 1'b1);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = SCALE_INVERSE;
    repeat (6)
      next_aclk_edge();
    if (!axi_rvalid_seen)
      fail("registers", "no read data within six aclk cycles");
    s_axi_rready = 1'b1;
    do
      next_aclk_edge();
    while (!axi_r_fire);
    if (axi_r_data !== 32'h0C3)
      fail("registers", $sformatf("first of two reads: 0x%08h, expected 0x000000c3", axi_r_data));
    if (s_axi_arvalid)
      axi_wait_offered(1'b0, 1'b0, 1'b1);
    while (axi_r_count < completed + 2)
      next_aclk_edge();
    s_axi_rready = 1'b0;
    if (axi_r_data !== 32'h03C)
      fail("registers", $sformatf("second of two reads: 0x%08h, expected 0x0000003c", axi_r_data));
    axi_unlock();

    // a read and a write of one register in one cycle: the read returns the old value
    axi_write(TAP_WINDOW, 32'h0044_0044);
    axi_lock();
    fork
      axi_write_raw(TAP_WINDOW, 32'h0055_0055, 4'hF, 0, 0, 0);
      axi_read_raw(TAP_WINDOW, value, 0);
    join
    axi_unlock();
    if (axi_ar_cycle != axi_aw_cycle || axi_ar_cycle != axi_w_cycle)
      fail("registers", $sformatf("read and write of TAP_WINDOW offered together completed apart (read address at edge %0d, write at %0d and %0d)",
                                  axi_ar_cycle, axi_aw_cycle, axi_w_cycle));
    if (value !== 32'h0044_0044)
      fail("registers", $sformatf("read in the cycle of a write returned 0x%08h, expected the old value 0x00440044", value));
    expect_register(TAP_WINDOW, ALL, 32'h0055_0055, "registers", "value after the colliding write");
    write_limit(32'h0000_1111, 4'hF);
    axi_lock();
    fork
      axi_write_raw(LATENCY_LIMIT, 32'h0000_2222, 4'hF, 0, 0, 0);
      axi_read_raw(LATENCY_LIMIT, value, 0);
    join
    axi_unlock();
    limit_expected = 16'h2222;
    if (axi_ar_cycle != axi_aw_cycle || axi_ar_cycle != axi_w_cycle)
      fail("registers", "read and write of LATENCY_LIMIT offered together completed apart");
    if (value !== 32'h0000_1111)
      fail("registers", $sformatf("LATENCY_LIMIT read in the cycle of a write returned 0x%08h, expected the old value 0x00001111", value));
    expect_register(LATENCY_LIMIT, ALL, 32'h0000_2222, "registers", "LATENCY_LIMIT after the colliding write");

    // a read accepted at the edge at which a write raises bvalid returns the old value, one an aclk cycle later the new
    measure_lags();
    limit_read_at(32'h0000_3333, 0, 32'h0000_2222);
    limit_read_at(32'h0000_4444, 2, 32'h0000_4444);

    // sticky bits clear only where 1 is written in an enabled byte
    send_beat(64'h0, 1'b1);
    wait_cycles(12);
    expect_sticky(DESC_FRAMING, "registers", "DESC_FRAMING from a one-beat descriptor");
    axi_write(STATUS, 32'hFFFF_FFEF);
    expect_sticky(DESC_FRAMING, "registers", "writing 0 to a sticky bit keeps it");
    axi_write_strobe(STATUS, ALL, 4'b1110);
    expect_sticky(DESC_FRAMING, "registers", "writing 1 with its byte disabled keeps it");
    axi_write_strobe(STATUS, 32'h10, 4'b0001);
    expect_sticky(5'd0, "registers", "writing 1 clears it");

    // a clear acts once, even while its response waits
    send_beat(64'h0, 1'b1);
    wait_cycles(12);
    axi_lock();
    axi_write_raw(STATUS, 32'h10, 4'hF, 0, 0, 12);
    axi_unlock();
    expect_sticky(5'd0, "registers", "DESC_FRAMING cleared by a write with a late bready");
    axi_lock();
    next_aclk_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = STATUS;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h10;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    axi_wait_offered(1'b1, 1'b1, 1'b0);
    wait_cycles(8);
    send_beat(64'h0, 1'b1);
    wait_cycles(12);
    s_axi_bready = 1'b1;
    do
      next_aclk_edge();
    while (!axi_b_fire);
    s_axi_bready = 1'b0;
    axi_unlock();
    expect_sticky(DESC_FRAMING, "registers", "an error while the response of a clear waited is kept");
    axi_write(STATUS, 32'h10);

    // state bits through one PPDU, which sets LATENCY_OVER against a limit of 0
    write_limit(32'd0, 4'hF);
    registers_ppdu();

    // LATENCY_OVER clears only where 1 is written to bit 5 in an enabled byte
    expect_sticky(LATENCY_OVER, "registers", "LATENCY_OVER after a PPDU with LATENCY_LIMIT 0");
    send_beat(64'h0, 1'b1);
    wait_cycles(12);
    expect_sticky(LATENCY_OVER | DESC_FRAMING, "registers", "LATENCY_OVER and DESC_FRAMING");
    axi_write(STATUS, 32'h10);
    expect_sticky(LATENCY_OVER, "registers", "clearing DESC_FRAMING keeps LATENCY_OVER");
    axi_write(STATUS, 32'hFFFF_FFDF);
    expect_sticky(LATENCY_OVER, "registers", "writing 0 to LATENCY_OVER keeps it");
    axi_write_strobe(STATUS, ALL, 4'b1110);
    expect_sticky(LATENCY_OVER, "registers", "writing 1 to LATENCY_OVER with its byte disabled keeps it");
    axi_write_strobe(STATUS, 32'h20, 4'b0001);
    over_expected = 1'b0;
    expect_sticky(6'd0, "registers", "writing 1 to LATENCY_OVER clears it");
    final_status(5'd0);
  endtask

  task automatic limit_read_at(input [31:0] data, input integer delay, input [31:0] expected);
    integer offer;
    reg [31:0] value;
    axi_lock();
    next_aclk_edge();
    offer = cycle;
    fork
      axi_write_raw_now(LATENCY_LIMIT, data);
      begin
        wait_until_cycle(offer + update_lag + delay - read_lag);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = LATENCY_LIMIT;
        s_axi_rready = 1'b1;
        axi_complete(1'b0, 1'b1);
      end
    join
    axi_unlock();
    limit_expected = data[15:0];
    value = axi_r_data;
    if (axi_ar_cycle != axi_b_rise_cycle + delay)
      fail("stimulus", $sformatf("registers: read of LATENCY_LIMIT accepted at edge %0d, planned %0d", axi_ar_cycle, axi_b_rise_cycle + delay));
    if (value !== expected)
      fail("registers", $sformatf("LATENCY_LIMIT read accepted %0d cycles after the edge at which a write of 0x%08h raised bvalid: 0x%08h, expected 0x%08h",
                                  delay, data, value, expected));
  endtask

  task automatic registers_ppdu;
    integer i;
    integer start;
    integer finish;
    integer seen [0:5];
    integer descriptor_cycle;
    reg [31:0] value;
    for (i = 0; i < 6; i = i + 1)
      seen[i] = 0;
    write_config(config_mem[0], 1'b1);
    last_gate[0] = 1'b1;
    poll_count = 0;
    polling = 1'b1;
    start = cycle;
    fork
      begin
        wait_cycles(200);
        send_beats(ppdu_beat_first[0], ppdu_beat_count[0], 0);
        wait_cycles(200);
        tone_thread(0, 0, 0);
      end
      begin
        while (polling) begin
          axi_read(STATUS, value);
          if (poll_count < MAX_POLLS) begin
            poll_ar[poll_count] = axi_ar_cycle;
            poll_r[poll_count] = axi_r_cycle;
            poll_value[poll_count] = value;
            poll_count = poll_count + 1;
          end
        end
      end
      begin
        wait_ppdu(0);
        wait_cycles(200);
        polling = 1'b0;
      end
    join
    descriptor_cycle = good_desc_cycle;

    for (i = 0; i < poll_count; i = i + 1) begin
      start = poll_ar[i] - 8;
      finish = poll_r[i];
      value = poll_value[i];
      if (value[4:0] != 5'd0 || value[7:6] != 2'd0 || value[31:12] != 20'd0)
        fail("registers", $sformatf("STATUS 0x%08h during a clean PPDU", value));
      // LATENCY_OVER, read with the PPDU's result only from an address accepted after the comparison cycle
      if (poll_ar[i] <= est_last_cycle[0] + COMPARE_CYCLE) begin
        seen[4] = seen[4] + 1;
        if (value[5])
          fail("registers", $sformatf("LATENCY_OVER set in a read accepted at edge %0d, the last word at %0d", poll_ar[i], est_last_cycle[0]));
      end else begin
        seen[5] = seen[5] + 1;
        if (!value[5])
          fail("registers", $sformatf("LATENCY_OVER clear in a read accepted at edge %0d, the last word at %0d", poll_ar[i], est_last_cycle[0]));
      end
      // DESC_FULL
      if (start > descriptor_cycle + 8 && finish < last_tone_cycle[0]) begin
        seen[3] = seen[3] + 1;
        if (!value[11])
          fail("registers", $sformatf("DESC_FULL clear at cycle %0d while the descriptor waited", finish));
      end
      if ((finish < descriptor_cycle - 8 || start > last_tone_cycle[0] + 100) && value[11])
        fail("registers", $sformatf("DESC_FULL set at cycle %0d with no descriptor held", finish));
      // CAPTURE_BUSY
      if (start > last_tone_cycle[0] + 16 && finish < last_tone_cycle[0] + 1000) begin
        seen[0] = seen[0] + 1;
        if (!value[8])
          fail("registers", $sformatf("CAPTURE_BUSY clear at cycle %0d after the last tone", finish));
      end
      if ((finish < first_tone_cycle[0] || start > est_last_cycle[0]) && value[8])
        fail("registers", $sformatf("CAPTURE_BUSY set at cycle %0d with nothing captured", finish));
      // ENGINE_BUSY
      if (start > last_tone_cycle[0] + 64 && finish < first_est_cycle[0] - 64) begin
        seen[1] = seen[1] + 1;
        if (!value[9])
          fail("registers", $sformatf("ENGINE_BUSY clear at cycle %0d during the rounds", finish));
      end
      if ((finish < last_tone_cycle[0] || start > est_last_cycle[0]) && value[9])
        fail("registers", $sformatf("ENGINE_BUSY set at cycle %0d outside the rounds", finish));
      // READOUT_BUSY
      if (start > first_est_cycle[0] && finish < est_last_cycle[0]) begin
        seen[2] = seen[2] + 1;
        if (!value[10])
          fail("registers", $sformatf("READOUT_BUSY clear at cycle %0d during the read-out", finish));
      end
      if ((finish < last_tone_cycle[0] || start > est_last_cycle[0] + 16) && value[10])
        fail("registers", $sformatf("READOUT_BUSY set at cycle %0d outside the read-out", finish));
    end
    $display("registers: %0d STATUS reads during one PPDU; held busy bits checked %0d, %0d, %0d and %0d times",
             poll_count, seen[0], seen[1], seen[2], seen[3]);
    $display("registers: LATENCY_OVER read %0d times before the last word and %0d times after it", seen[4], seen[5]);
    for (i = 0; i < 4; i = i + 1)
      if (seen[i] == 0)
        fail("stimulus", $sformatf("registers: STATUS bit %0d was never read while it had to be set", 8 + i));
    if (seen[4] == 0 || seen[5] == 0)
      fail("stimulus", "registers: LATENCY_OVER was not read on both sides of the last word");
  endtask

  // main sequence
  initial begin : main
    integer p;
    failures = 0;
    first_failure = "";
    checks_on = 1'b0;
    test_name = "workload";
    case_name = "";
    cases_dir = "tests/cases";
    seed = 1;
    watchdog_cycles = 0;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("case=%s", case_name)) begin
    end
    if ($value$plusargs("cases=%s", cases_dir)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
    end
    if (case_name == "")
      case_name = test_name;
    if (watchdog_cycles == 0)
      watchdog_cycles = (test_name == "backpressure") ? 500000 : (test_name == "config_change") ? 250000 :
                        (test_name == "reset_core") ? 120000 :
                        (test_name == "workload") ? 100000 : 60000;
    random_state = seed;

    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    tone_valid = 1'b0;
    tone_data = 32'd0;
    tone_symbol = 2'd0;
    tone_index = 9'd0;
    tone_last = 1'b0;
    tone_tag = 0;
    desc_valid = 1'b0;
    desc_data = 64'd0;
    desc_last = 1'b0;
    est_ready = 1'b0;
    est_ready_mode = 0;
    latency_exact = 1'b0;
    est_ready_percent = 100;
    est_release_cycle = 0;
    limit_expected = LATENCY_LIMIT_RESET;
    over_expected = 1'b0;
    axi_b_rise_cycle = 0;
    axi_b_drop_cycle = 0;
    update_lag = 0;
    clear_lag = 0;
    read_lag = 0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_awprot = 3'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arprot = 3'd0;
    s_axi_rready = 1'b0;

    tone_fire = 1'b0;
    desc_fire = 1'b0;
    est_fire = 1'b0;
    tone_ready_seen = 1'b0;
    desc_ready_seen = 1'b0;
    est_valid_seen = 1'b0;
    axi_aw_fire = 1'b0;
    axi_w_fire = 1'b0;
    axi_b_fire = 1'b0;
    axi_ar_fire = 1'b0;
    axi_r_fire = 1'b0;
    axi_bvalid_seen = 1'b0;
    axi_rvalid_seen = 1'b0;
    axi_r_data = 32'd0;
    axi_aw_cycle = 0;
    axi_w_cycle = 0;
    axi_ar_cycle = 0;
    axi_r_cycle = 0;
    previous_tone_fire = 1'b0;
    previous_est_valid = 1'b0;
    previous_est_fire = 1'b0;
    previous_est_data = 128'd0;
    previous_est_last = 1'b0;
    previous_bvalid = 1'b0;
    previous_b_fire = 1'b0;
    previous_bresp = 2'd0;
    previous_rvalid = 1'b0;
    previous_r_fire = 1'b0;
    previous_rdata = 32'd0;
    previous_rresp = 2'd0;
    axi_aw_count = 0;
    axi_w_count = 0;
    axi_b_count = 0;
    axi_ar_count = 0;
    axi_r_count = 0;
    core_reset_edges = 0;
    axi_reset_edges = 0;
    core_reset_mark = 1'b0;
    axi_reset_mark = 1'b0;
    core_epoch = 0;
    core_abort = 1'b0;
    senders_active = 0;
    axi_busy = 1'b0;
    framing_state = 68'd0;
    good_desc_since_reset = 0;
    lasts_since_reset = 0;
    done_since_reset = 0;
    beats_total = 0;
    tones_total = 0;
    last_beat_cycle = 0;
    last_tone_accept_cycle = 0;
    good_desc_cycle = 0;
    est_tag = 0;
    est_word = 0;
    est_tag_end = 0;
    est_done_count = 0;
    have_alt = 1'b0;
    ppdus = 0;
    poll_count = 0;
    polling = 1'b0;
    for (p = 0; p < MAX_TAGS; p = p + 1) begin
      tones_of_tag[p] = 0;
      first_tone_seen[p] = 1'b0;
      last_tone_seen[p] = 1'b0;
      first_tone_cycle[p] = 0;
      last_tone_cycle[p] = 0;
      last_gate[p] = 1'b0;
      compare_tag[p] = 1'b0;
      source_of_tag[p] = p;
      accept_tag[p] = 0;
      mismatch_main[p] = 0;
      mismatch_alt[p] = 0;
      first_bad_main[p] = 0;
      first_bad_alt[p] = 0;
      ppdu_done[p] = 1'b0;
      first_est_cycle[p] = 0;
      est_last_cycle[p] = 0;
      ready_of_tag[p] = 0;
      held_tag[p] = 1'b0;
      stall_of_tag[p] = 0;
    end

    $display("run %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);
    load_case();

    // both resets for twelve clk cycles; checks start when they are released
    wait_cycles(12);
    rst_n = 1'b1;
    aresetn = 1'b1;
    checks_on = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload", "users_one", "users_two", "window_wrap", "back_to_back", "full_scale": begin
        latency_exact = 1'b1;
        if (test_name == "users_one")
          zero_window_length();
        run_play(0);
        final_status(case_status);
      end
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "errors": run_errors();
      "config_change": run_config_change();
      "registers": run_registers();
      default: fail("bench", $sformatf("unknown run %s", test_name));
    endcase
    wait_checks();
    finish_bench();
  end

endmodule
