// Top-level self-checking testbench of the rough-mode-decision block
`timescale 1ns/1ps

module rmd_tb;
  import rmd_pkg::*;

  // Block constants
  localparam int CTU_BEATS = 16;
  localparam int CTU_WORDS = 252;
  localparam int PU_WORDS = 12;
  localparam int CHAIN_BITS = 630;
  localparam int STATUS_BITS = 16;
  // 32 CTU slots in the 720p60 part and 16 in the 720p30 part, from the design file's define
  localparam int WINDOW_CTUS = 16 * `SATD_LANES;
  localparam int MAX_WIDTH = 51;

  // Case sizes
  localparam int MAX_BEATS = 8192;
  localparam int MAX_CTUS = MAX_BEATS / CTU_BEATS;
  localparam int MAX_WORDS = MAX_CTUS * CTU_WORDS;
  localparam int MAX_CONFIGS = 256;
  localparam int MAX_FRAMES = 512;

  // Bench limits
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MISMATCH_LIMIT = 8;
  localparam int GATE_CYCLES = 10;
  localparam int POLL_LIMIT = 1000;
  localparam int LONG_STALL_CYCLES = 2000;
  localparam int FULL_CYCLES = 64;
  localparam int READY_SLACK = 8;
  localparam int TAIL_CYCLES = 200;
  localparam int IDLE_SETTLE = 0;

  // Timing
  localparam real DRIVE_DELAY = 1.0;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 7.3;

  localparam int EITHER = 2;

  // Not a valid result word: header bits 3:0 and entry bits 23:19 both nonzero
  localparam logic [31:0] NO_WORD = 32'h00f8_000f;

  // Block ports
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b1;
  logic                   src_valid = 1'b0;
  logic                   src_ready;
  logic [127:0]           src_data = '0;
  logic                   src_sof = 1'b0;
  logic [5:0]             src_qp = '0;
  logic                   res_valid;
  logic                   res_ready = 1'b0;
  logic [31:0]            res_data;
  logic                   res_first;
  logic                   res_last;
  logic                   ring_in = 1'b0;
  logic                   ring_out;
  logic                   ring_shift = 1'b0;
  logic                   ring_capture = 1'b0;
  logic                   ring_update = 1'b0;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rmd dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .src_valid    (src_valid),
    .src_ready    (src_ready),
    .src_data     (src_data),
    .src_sof      (src_sof),
    .src_qp       (src_qp),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_first    (res_first),
    .res_last     (res_last),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  real core_period = 12.82;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.82;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Failure
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
    end
    $finish;
  endtask

  // Random numbers (xorshift32), one state per thread
  function automatic int unsigned random_next(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    return int'(random_next(state) % limit);
  endfunction

  // Case data
  logic [135:0]           beat_mem   [MAX_BEATS];
  logic [CHAIN_BITS-1:0]  config_mem [MAX_CONFIGS];
  logic [31:0]            expect_mem [MAX_WORDS];
  logic [31:0]            count_mem  [4 + 2 * MAX_FRAMES];

  int beat_count = 0;
  int config_count = 0;
  int word_count = 0;
  int frame_count = 0;
  int frame_first_beat [MAX_FRAMES];
  int frame_first_word [MAX_FRAMES];
  int frame_config [MAX_FRAMES];
  int frame_at_beat [MAX_BEATS];

  // Run settings
  string test_name = "";
  string then_name = "";
  int    seed = 1;
  int    src_gap_percent = 0;
  int    src_gap_max = 1;
  int    res_stall_percent = 0;
  int    res_stall_max = 1;
  bit    idle_junk = 1'b1;

  function automatic bit file_readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Cases of the run, each appended after the one before
  localparam int MAX_CASES = 2;
  string case_names [MAX_CASES];
  int    case_first_word [MAX_CASES];
  int    case_count = 0;

  task automatic load_case(input string name);
    string names [4] = '{"beats.hex", "config.hex", "expected.hex", "counts.hex"};
    string dir;
    int    beats;
    int    configs;
    int    words;
    int    frames;
    int    first_beat;
    int    first_config;
    int    first_word;
    int    first_frame;
    int    config_seen;
    int    f;

    dir = {"tests/cases/", name, "/"};
    foreach (names[i]) begin
      if (!file_readable({dir, names[i]})) fail({"missing case file ", dir, names[i]});
    end
    if (case_count >= MAX_CASES) fail($sformatf("case %s: more than %0d cases in one run", name, MAX_CASES));

    foreach (count_mem[i]) count_mem[i] = '0;
    $readmemh({dir, "counts.hex"}, count_mem);
    beats = int'(count_mem[0]);
    configs = int'(count_mem[1]);
    words = int'(count_mem[2]);
    frames = int'(count_mem[3]);
    first_beat = beat_count;
    first_config = config_count;
    first_word = word_count;
    first_frame = frame_count;

    if (beats < CTU_BEATS || first_beat + beats > MAX_BEATS || beats % CTU_BEATS != 0)
      fail($sformatf("case %s: beat count %0d", name, beats));
    if (configs < 1 || first_config + configs > MAX_CONFIGS)
      fail($sformatf("case %s: configuration count %0d", name, configs));
    if (words != beats / CTU_BEATS * CTU_WORDS)
      fail($sformatf("case %s: %0d result words for %0d beats", name, words, beats));
    if (frames < 1 || first_frame + frames > MAX_FRAMES)
      fail($sformatf("case %s: frame count %0d", name, frames));

    // Fill values that no valid line can hold, so that a short file shows
    for (int i = first_beat; i < first_beat + beats; i++) beat_mem[i] = {2'b10, 134'd0};
    for (int i = first_config; i < first_config + configs; i++) config_mem[i] = '1;
    for (int i = first_word; i < first_word + words; i++) expect_mem[i] = NO_WORD;
    $readmemh({dir, "beats.hex"}, beat_mem, first_beat, first_beat + beats - 1);
    $readmemh({dir, "config.hex"}, config_mem, first_config, first_config + configs - 1);
    $readmemh({dir, "expected.hex"}, expect_mem, first_word, first_word + words - 1);
    for (int i = first_beat; i < first_beat + beats; i++) begin
      if (beat_mem[i] == {2'b10, 134'd0}) fail($sformatf("case %s: beats.hex ends at beat %0d", name, i - first_beat));
    end
    for (int i = first_config; i < first_config + configs; i++) begin
      if (config_mem[i] == '1) fail($sformatf("case %s: config.hex ends at configuration %0d", name, i - first_config));
      if (config_mem[i][629:624] < 6'd1 || config_mem[i][629:624] > 6'(MAX_WIDTH))
        fail($sformatf("case %s: configuration %0d has width %0d", name, i - first_config, config_mem[i][629:624]));
    end
    for (int i = first_word; i < first_word + words; i++) begin
      if (expect_mem[i] == NO_WORD) fail($sformatf("case %s: expected.hex ends at word %0d", name, i - first_word));
    end

    // Frame table, with the case's beats, words and configurations after those already loaded
    if (case_count == 0) foreach (frame_at_beat[i]) frame_at_beat[i] = -1;
    config_seen = 0;
    for (int local_frame = 0; local_frame < frames; local_frame++) begin
      f = first_frame + local_frame;
      frame_first_beat[f] = first_beat + int'(count_mem[4 + 2 * local_frame]);
      frame_first_word[f] = first_word + int'(count_mem[5 + 2 * local_frame]);
      if (frame_first_beat[f] % CTU_BEATS != 0 || frame_first_beat[f] >= first_beat + beats
          || (local_frame > 0 && frame_first_beat[f] <= frame_first_beat[f - 1])
          || frame_first_word[f] != frame_first_beat[f] / CTU_BEATS * CTU_WORDS)
        fail($sformatf("case %s: frame %0d starts at beat %0d, word %0d", name, local_frame,
                       frame_first_beat[f] - first_beat, frame_first_word[f] - first_word));
      if (!beat_mem[frame_first_beat[f]][134])
        fail($sformatf("case %s: frame %0d first beat has no src_sof", name, local_frame));
      frame_at_beat[frame_first_beat[f]] = f;
      frame_config[f] = -1;
      if (beat_mem[frame_first_beat[f]][135]) begin
        frame_config[f] = first_config + config_seen;
        config_seen++;
      end
    end
    if (frame_first_beat[first_frame] != first_beat || frame_config[first_frame] != first_config)
      fail($sformatf("case %s: frame 0 must start at beat 0 with the first configuration", name));
    if (config_seen != configs)
      fail($sformatf("case %s: %0d frames load a configuration, config.hex has %0d", name, config_seen, configs));
    for (int b = first_beat; b < first_beat + beats; b++) begin
      if (beat_mem[b][135] && frame_at_beat[b] < 0)
        fail($sformatf("case %s: configuration flag on beat %0d, which starts no frame", name, b - first_beat));
    end

    beat_count += beats;
    config_count += configs;
    word_count += words;
    frame_count += frames;
    case_names[case_count] = name;
    case_first_word[case_count] = first_word;
    case_count++;
  endtask

  // The picture ends inside its last CTU row, whose CTUs repeat its last row down to row 15
  task automatic check_half_row();
    int width;
    int ctus;
    int last;
    int repeated;
    width = int'(config_mem[0][629:624]);
    ctus = beat_count / CTU_BEATS;
    if (frame_count != 1 || ctus % width != 0 || ctus / width < 2)
      fail("half_row: the case needs one frame of at least two CTU rows");

    repeated = -1;
    for (int ctu = ctus - width; ctu < ctus; ctu++) begin
      last = CTU_BEATS - 1;
      while (last > 0 && beat_mem[ctu * CTU_BEATS + last - 1][127:0] == beat_mem[ctu * CTU_BEATS + last][127:0]) last--;
      if (repeated >= 0 && last != repeated)
        fail($sformatf("half_row: CTU %0d repeats its rows from row %0d, the CTU before it from row %0d", ctu, last, repeated));
      repeated = last;
    end
    if (repeated < 1 || repeated > CTU_BEATS - 2)
      fail("half_row: the picture does not end inside its last CTU row");
    $display("half_row: the picture ends with row %0d of its last CTU row, repeated in the %0d rows below",
             repeated, CTU_BEATS - 1 - repeated);
  endtask

  // Frames of widths 1, 2 and 3 with three CTU rows or more, and bottom rows far from the rows above them
  task automatic check_above_rows();
    bit seen [4];
    int width;
    int ctus;
    int last;
    int gap;
    int closest;
    foreach (seen[w]) seen[w] = 1'b0;
    closest = 255;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_config[f] < 0) fail($sformatf("above_rows: frame %0d loads no configuration", f));
      width = int'(config_mem[frame_config[f]][629:624]);
      last = f + 1 < frame_count ? frame_first_beat[f + 1] : beat_count;
      ctus = (last - frame_first_beat[f]) / CTU_BEATS;
      if (ctus % width != 0 || ctus / width < 3)
        fail($sformatf("above_rows: frame %0d has %0d CTUs at width %0d, not three rows or more", f, ctus, width));
      if (width < 4) seen[width] = 1'b1;
    end
    if (!seen[1] || !seen[2] || !seen[3]) fail("above_rows: the case needs frames of widths 1, 2 and 3");

    for (int ctu = 0; ctu < beat_count / CTU_BEATS; ctu++) begin
      for (int row = 0; row < CTU_BEATS - 1; row++) begin
        for (int x = 0; x < 16; x++) begin
          gap = int'(beat_mem[ctu * CTU_BEATS + CTU_BEATS - 1][8 * x +: 8]) - int'(beat_mem[ctu * CTU_BEATS + row][8 * x +: 8]);
          if (gap < 0) gap = -gap;
          if (gap < closest) closest = gap;
        end
      end
    end
    if (closest < 24)
      fail($sformatf("above_rows: a bottom-row sample lies %0d from a sample above it in its CTU", closest));
    $display("above_rows: bottom-row samples lie at least %0d from every sample above them in their CTU", closest);
  endtask

  // Handshakes seen at the last core_clk edge
  bit     src_taken = 1'b0;
  longint cycle = 0;

  // Result and protocol tracking
  int     res_index = 0;
  int     ctus_received = 0;
  int     beats_taken = 0;
  int     mismatches = 0;
  int     idle_cycles = 0;
  int     ready_low_run = 0;
  int     since_release = 0;
  int     first_beat_edge = -1;
  int     idle_run = 0;
  int     idle_edges = 0;
  bit     core_idle = 1'b0;
  int     reset_resume_word = -1;
  int     reset_word_seen = -1;
  bit     checks_on = 1'b0;
  bit     res_held = 1'b0;
  bit     src_held = 1'b0;
  logic [33:0]  res_held_value = '0;
  logic [134:0] src_held_value = '0;
  longint ctu_first_cycle [MAX_CTUS];
  realtime ctu_first_time [MAX_CTUS];

  task automatic check_word();
    int ctu;
    int offset;

    if (res_index >= word_count) fail($sformatf("result word %08h with none expected", res_data));
    if (ctus_received >= beats_taken / CTU_BEATS)
      fail($sformatf("result word %0d leaves before all beats of its CTU were accepted", res_index));

    ctu = res_index / CTU_WORDS;
    offset = res_index % CTU_WORDS;
    if (res_first != (offset == 0))
      fail($sformatf("res_first is %0b on word %0d of CTU %0d", res_first, offset, ctu));
    if (res_last != (offset == CTU_WORDS - 1))
      fail($sformatf("res_last is %0b on word %0d of CTU %0d", res_last, offset, ctu));

    if (res_data != expect_mem[res_index]) begin
      mismatches++;
      if (mismatches <= MISMATCH_LIMIT) begin
        int in_case;
        in_case = 0;
        while (in_case + 1 < case_count && res_index >= case_first_word[in_case + 1]) in_case++;
        $display("mismatch: case %s CTU %0d PU %0d word %0d (result word %0d): got %08h, expected %08h",
                 case_names[in_case], (res_index - case_first_word[in_case]) / CTU_WORDS, offset / PU_WORDS,
                 offset % PU_WORDS, res_index, res_data, expect_mem[res_index]);
      end
      if (mismatches >= MISMATCH_LIMIT)
        fail($sformatf("%0d result words differ from the expected results", mismatches));
    end

    if (offset == 0) begin
      ctu_first_cycle[ctu] = cycle;
      ctu_first_time[ctu] = $realtime;
    end
    if (offset == CTU_WORDS - 1) begin
      ctus_received++;
      if (mismatches > 0)
        fail($sformatf("%0d result words differ from the expected results, up to CTU %0d", mismatches, ctu));
    end
    res_index++;
  endtask

  task automatic check_edge();
    int window_bound;

    // Core reset
    if (!core_rst_n) begin
      if (src_ready) fail("src_ready high during core reset");
      if (res_valid) fail("res_valid high during core reset");
      if (reset_resume_word >= 0) begin
        reset_word_seen = res_index;
        res_index = reset_resume_word;
        reset_resume_word = -1;
        beats_taken = 0;
        ctus_received = 0;
      end
      since_release = 0;
      first_beat_edge = -1;
      res_held = 1'b0;
      src_held = 1'b0;
      ready_low_run = 0;
      idle_cycles = 0;
      idle_run = 0;
      core_idle = 1'b0;
      return;
    end
    since_release++;

    // The core leaves reset on the second edge after the pin rises, and src_ready stays low for two more
    if (since_release <= 2 && res_valid)
      fail($sformatf("res_valid high on edge %0d after the core reset was released", since_release));
    if (since_release <= 4 && src_ready)
      fail($sformatf("src_ready high on edge %0d after the core reset was released, a beat may be taken before the third edge after the core left reset",
                     since_release));

    // Outputs change only just after the rising edge
    if (outputs_sampled && ({src_ready, res_valid} != outputs_after_edge[35:34]
                            || (res_valid && outputs_after_edge[34] && {res_first, res_last, res_data} != outputs_after_edge[33:0])))
      fail("src_ready or the result outputs changed between core_clk edges");

    // Valid and ready rules
    if (res_held && !(res_valid && {res_data, res_first, res_last} == res_held_value))
      fail($sformatf("result word %0d changed or was withdrawn while res_ready was low", res_index));
    res_held = res_valid && !res_ready;
    res_held_value = {res_data, res_first, res_last};

    if (src_held && !(src_valid && {src_sof, src_qp, src_data} == src_held_value))
      fail("bench changed a source beat while src_ready was low");
    src_held = src_valid && !src_ready;
    src_held_value = {src_sof, src_qp, src_data};

    // Transfers
    if (src_valid && src_ready && first_beat_edge < 0) first_beat_edge = since_release;
    if (src_valid && src_ready) beats_taken++;
    if (res_valid && res_ready) check_word();

    // Core idle: out of reset, no beat on offer, no word waiting, every CTU taken fully sent
    if (since_release > 2 && !src_valid && !res_valid && beats_taken == ctus_received * CTU_BEATS) idle_run++;
    else idle_run = 0;
    core_idle = idle_run > IDLE_SETTLE;
    if (core_idle) idle_edges++;

    // Watchdog
    if ((src_valid && src_ready) || (res_valid && res_ready)) idle_cycles = 0;
    else if (++idle_cycles >= WATCHDOG_CYCLES)
      fail($sformatf("no transfer for %0d cycles (result word %0d of %0d, %0d beats accepted, src_valid %0b src_ready %0b res_valid %0b res_ready %0b%s)",
                     WATCHDOG_CYCLES, res_index, word_count, beats_taken, src_valid, src_ready, res_valid, res_ready,
                     source_at_gate ? $sformatf(", source waiting for the update of frame %0d", src_wait_frame) : ""));

    // A CTU fully sent has released its slot unless it is the last one sent
    ready_low_run = src_ready ? 0 : ready_low_run + 1;
    window_bound = (beats_taken + CTU_BEATS - 1) / CTU_BEATS - ctus_received + 1;
    if (since_release > 4 && ready_low_run >= READY_SLACK && window_bound <= WINDOW_CTUS - 2)
      fail($sformatf("src_ready low for %0d cycles with at most %0d CTUs in the window", ready_low_run, window_bound));
  endtask

  logic [35:0] outputs_after_edge = '0;
  bit          outputs_sampled = 1'b0;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY / 2.0);
    outputs_after_edge = {src_ready, res_valid, res_first, res_last, res_data};
    outputs_sampled = core_rst_n;
  end

  // The output register loads only with a word, so the outputs hold while res_valid stays low.
  // res_data holds through a core reset too, where the markers are cleared.
  logic [33:0] quiet_outputs = '0;
  bit          quiet_sampled = 1'b0;
  bit          quiet_reset = 1'b0;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY / 2.0);
    if (checks_on && !failed && quiet_sampled && !res_valid) begin
      if (res_data != quiet_outputs[31:0])
        fail($sformatf("res_data changed from %08h to %08h with res_valid low", quiet_outputs[31:0], res_data));
      if (core_rst_n && !quiet_reset && {res_first, res_last} != quiet_outputs[33:32])
        fail("res_first or res_last changed with res_valid low");
    end
    quiet_sampled = checks_on && !res_valid;
    quiet_outputs = {res_first, res_last, res_data};
    quiet_reset = !core_rst_n;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    src_taken <= src_valid && src_ready;
    if (checks_on && !failed) check_edge();
  end

  // Core-side steps: inputs change just after the rising edge
  task automatic core_step();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // Source
  int          source_beat = 0;
  int          src_wait_frame = -1;
  bit          source_done = 1'b0;
  bit          source_at_gate = 1'b0;
  bit          gate_open [MAX_FRAMES];
  bit          gate_needed [MAX_FRAMES];
  int unsigned source_random = 32'h2f6b_91c3;

  task automatic source_idle();
    src_valid = 1'b0;
    if (idle_junk) begin
      src_data = {random_next(source_random), random_next(source_random),
                  random_next(source_random), random_next(source_random)};
      {src_sof, src_qp} = 7'(random_next(source_random));
    end
  endtask

  task automatic source_offer(input int beat);
    src_valid = 1'b1;
    {src_sof, src_qp, src_data} = beat_mem[beat][134:0];
  endtask

  // Offer one beat until it is taken, or until stop turns true
  task automatic source_send(input int beat, ref bit stop);
    source_beat = beat;
    source_offer(beat);
    do core_step(); while (!src_taken && !stop);
    source_idle();
  endtask

  task automatic source_gap();
    int gap;
    if (src_gap_percent == 0 || random_below(source_random, 100) >= src_gap_percent) return;
    gap = 1 + random_below(source_random, src_gap_max);
    repeat (gap) begin
      source_idle();
      core_step();
    end
  endtask

  task automatic pass_gate(input int frame);
    src_wait_frame = frame;
    source_at_gate = 1'b1;
    while (!gate_open[frame]) core_step();
    source_at_gate = 1'b0;
    repeat (GATE_CYCLES) core_step();
  endtask

  task automatic source_run(input int first, input int last);
    bit never = 1'b0;
    for (int beat = first; beat < last; beat++) begin
      source_beat = beat;
      if (frame_at_beat[beat] >= 0 && gate_needed[frame_at_beat[beat]]) pass_gate(frame_at_beat[beat]);
      source_gap();
      source_send(beat, never);
    end
  endtask

  // Core reset in the middle of frame 0's results
  bit core_reset_test = 1'b0;
  int reset_word = 0;
  bit reset_due = 1'b0;

  always @(posedge core_clk) begin
    reset_due <= core_reset_test && res_index >= reset_word && (!gate_needed[1] || gate_open[1]);
  end

  task automatic source_core_reset();
    int resume;
    int frame0_ctus;

    core_reset_test = 1'b1;
    resume = frame_first_beat[1];
    frame0_ctus = frame_first_word[1] / CTU_WORDS;
    reset_word = (frame0_ctus - 1) / 2 * CTU_WORDS + CTU_WORDS / 2;

    pass_gate(0);
    for (int beat = 0; beat < resume && !reset_due; beat++) begin
      source_gap();
      source_send(beat, reset_due);
    end
    source_idle();
    if (gate_needed[1]) pass_gate(1);
    while (!reset_due) core_step();
    if (res_index >= frame_first_word[1])
      fail("core_reset: frame 0's results were complete before the reset");

    // Assert mid-cycle, release just after an edge with frame 1's first beat on offer
    @(posedge core_clk);
    #(core_period * 0.43);
    reset_resume_word = frame_first_word[1];
    core_rst_n = 1'b0;
    source_idle();
    repeat (4) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    source_offer(resume);
    source_beat = resume;
    do core_step(); while (!src_taken);
    source_idle();

    source_run(resume + 1, beat_count);
  endtask

  // Frame 0 from power-up, frame 2's first CTU tagged behind frame 1's held results, then a core reset
  bit core_held = 1'b0;

  task automatic source_reset_update();
    bit never = 1'b0;
    int frame2_ctu;
    int stop;
    int resume;
    frame2_ctu = frame_first_beat[2] / CTU_BEATS;
    stop = frame_first_beat[2] + CTU_BEATS + 5;
    resume = frame_first_beat[3];

    // Frame 0's first beat has been on offer since before core_rst_n rose
    source_send(0, never);
    $display("reset_update: frame 0's first beat taken on edge %0d after core_rst_n rose", first_beat_edge);
    source_run(1, stop);

    // Frame 0 is compared in full before the reset drops frames 1 and 2
    while (res_index < frame_first_word[1]) core_step();
    if (res_index != frame_first_word[1])
      fail($sformatf("reset_update: result word %0d sent, frame 1's results should be held at word %0d",
                     res_index, frame_first_word[1]));
    if (res_index >= (frame2_ctu - 1) * CTU_WORDS)
      fail("reset_update: processing may have reached frame 2 before the core reset");
    $display("reset_update: frame 2's first CTU and 5 beats accepted, at least %0d CTUs of frame 1 waiting",
             frame2_ctu - res_index / CTU_WORDS - 2);
    repeat (GATE_CYCLES) core_step();

    @(posedge core_clk);
    #(core_period * 0.43);
    reset_resume_word = frame_first_word[3];
    core_rst_n = 1'b0;
    core_held = 1'b1;

    // The ring reads its status while the core is held in reset
    wait (gate_open[3]);
    source_offer(resume);
    source_beat = resume;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    hold_word = -1;
    do core_step(); while (!src_taken);
    source_idle();
    $display("reset_update: frame 3's first beat taken on edge %0d after core_rst_n rose", first_beat_edge);

    source_run(resume + 1, beat_count);
  endtask

  // Frame 3's first CTU, then the rest once the ring has been reset and asked again
  bit tagged_started = 1'b0;
  bit second_update = 1'b0;

  task automatic source_withdrawn();
    int split;
    split = frame_first_beat[3] + CTU_BEATS;
    source_idle();
    source_run(0, split);
    tagged_started = 1'b1;
    wait (second_update);
    source_run(split, beat_count);
  endtask

  task automatic source_thread();
    case (test_name)
      "core_reset": begin
        source_idle();
        source_core_reset();
      end
      "reset_update": source_reset_update();
      "withdrawn": source_withdrawn();
      default: begin
        source_idle();
        source_run(0, beat_count);
      end
    endcase
    source_idle();
    source_done = 1'b1;
  endtask

  // Result port
  bit          res_hold = 1'b0;
  int          hold_word = -1;
  bit          res_final = 1'b0;
  int unsigned result_random = 32'h71c4_0d5a;

  task automatic result_thread();
    int stall;
    stall = 0;
    forever begin
      if (res_final) res_ready = 1'b1;
      else if (res_hold || res_index == hold_word) res_ready = 1'b0;
      else if (stall > 0) begin
        res_ready = 1'b0;
        stall--;
      end else if (res_stall_percent > 0 && random_below(result_random, 100) < res_stall_percent) begin
        res_ready = 1'b0;
        stall = random_below(result_random, res_stall_max);
      end else res_ready = 1'b1;
      core_step();
    end
  endtask

  // Long result stall that fills the window
  bit window_filled = 1'b0;

  function automatic int beats_to_barrier(input int beat);
    for (int b = beat + 1; b < beat_count; b++) begin
      if (frame_at_beat[b] >= 0 && gate_needed[frame_at_beat[b]]) return b - beat;
    end
    return beat_count - beat;
  endfunction

  task automatic long_stall_thread();
    longint start;
    int     window_bound;
    int     barrier;

    // Start once results flow and enough beats are left to fill the window
    forever begin
      if (source_done) return;
      window_bound = (beats_taken + CTU_BEATS - 1) / CTU_BEATS - ctus_received + 1;
      barrier = beats_to_barrier(source_beat) / CTU_BEATS;
      if (res_index > 0 && !source_at_gate && window_bound + barrier >= WINDOW_CTUS + 2) break;
      core_step();
    end

    res_hold = 1'b1;
    start = cycle;
    while ((ready_low_run < FULL_CYCLES || cycle - start < longint'(LONG_STALL_CYCLES)) && !source_at_gate && !source_done)
      core_step();
    window_filled = ready_low_run >= FULL_CYCLES;
    $display("stalls: res_ready held low from cycle %0d for %0d cycles, src_ready low for the last %0d",
             start, cycle - start, ready_low_run);
    res_hold = 1'b0;
  endtask

  // Configuration ring master: controls change in the middle of the ring_clk cycle
  bit          ring_done = 1'b0;
  int          ring_accepted = 0;
  bit          ring_ignored = 1'b0;
  bit          ring_refused = 1'b0;
  int          width_before = -1;
  int          width_latest = -1;
  int          held_updates = 0;
  int          ring_reset_word = 0;
  int unsigned ring_random = 32'h5d0e_a3b7;

  task automatic ring_wait();
    @(posedge ring_clk);
    #(RING_PERIOD / 2.0);
  endtask

  task automatic ring_load(input logic [CHAIN_BITS-1:0] value);
    for (int i = 0; i < CHAIN_BITS; i++) begin
      ring_in = value[i];
      ring_shift = 1'b1;
      ring_wait();
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_status(output logic [STATUS_BITS-1:0] status);
    ring_capture = 1'b1;
    ring_wait();
    ring_capture = 1'b0;
    for (int i = 0; i < STATUS_BITS; i++) begin
      status[i] = ring_out;
      ring_shift = 1'b1;
      ring_wait();
    end
    ring_shift = 1'b0;
  endtask

  // Shift a value in and request an update, tracking the status it should leave
  task automatic ring_request(input logic [CHAIN_BITS-1:0] value, input bit pending_now);
    int width;
    width = int'(value[629:624]);
    ring_load(value);
    ring_update = 1'b1;
    ring_wait();
    ring_update = 1'b0;
    if (pending_now) ring_ignored = 1'b1;
    else if (width < 1 || width > MAX_WIDTH) ring_refused = 1'b1;
    else begin
      ring_ignored = 1'b0;
      ring_refused = 1'b0;
      width_before = width_latest;
      width_latest = width;
      ring_accepted++;
    end
  endtask

  task automatic ring_check(input string label, input int expect_pending, input bit verbose,
                            output bit pending);
    logic [STATUS_BITS-1:0] status;
    int count;
    int width;
    string seen;

    ring_status(status);
    pending = status[0];
    width = int'(status[8:3]);
    count = int'(status[15:9]);
    seen = $sformatf("status %04h (pending %0b ignored %0b refused %0b width %0d count %0d)",
                     status, status[0], status[1], status[2], width, count);
    if (verbose) $display("ring %s: %s", label, seen);

    if (expect_pending != EITHER && int'(pending) != expect_pending)
      fail($sformatf("ring %s: %s, pending should be %0d", label, seen, expect_pending));
    if (status[1] != ring_ignored || status[2] != ring_refused)
      fail($sformatf("ring %s: %s, ignored should be %0b and refused %0b", label, seen, ring_ignored, ring_refused));
    if (status[15:9] == 7'(ring_accepted)) begin
      if (width_latest >= 0 && width != width_latest)
        fail($sformatf("ring %s: %s, width should be %0d", label, seen, width_latest));
    end else if (pending && ring_accepted > 0 && status[15:9] == 7'(ring_accepted - 1)) begin
      if (width_before >= 0 && width != width_before)
        fail($sformatf("ring %s: %s, width should be %0d", label, seen, width_before));
    end else
      fail($sformatf("ring %s: %s, count should be %0d", label, seen, ring_accepted % 128));
  endtask

  task automatic ring_idle(input string label);
    bit pending;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      ring_check(label, EITHER, 1'b0, pending);
      if (!pending) begin
        $display("ring %s: no update pending, count %0d", label, ring_accepted % 128);
        return;
      end
      repeat (poll < 4 ? 4 : 40) ring_wait();
    end
    fail($sformatf("ring %s: update still pending after %0d status reads", label, POLL_LIMIT));
  endtask

  function automatic logic [CHAIN_BITS-1:0] made_up_table(input int width);
    logic [CHAIN_BITS-1:0] value;
    for (int i = 0; i < CHAIN_BITS; i += 32) value[i +: 32] = random_next(ring_random);
    value[629:624] = 6'(width);
    return value;
  endfunction

  task automatic ring_reset_pulse();
    #(RING_PERIOD * 0.23);
    ring_rst_n = 1'b0;
    ring_accepted = 0;
    ring_ignored = 1'b0;
    ring_refused = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1'b1;
  endtask

  // Regular update once the source waits before the frame
  task automatic serve_frame(input int frame, input bit early);
    bit pending;
    int config_index;
    config_index = frame_config[frame];
    if (!early) wait (src_wait_frame == frame);
    ring_wait();
    ring_idle($sformatf("before frame %0d", frame));

    if (config_index >= 0) begin
      ring_request(config_mem[config_index], 1'b0);
      ring_check($sformatf("configuration %0d for frame %0d", config_index, frame), 1, 1'b1, pending);
    end
    gate_open[frame] = 1'b1;
  endtask

  // Refused widths with the core idle between frames, then the frame's own configuration
  task automatic serve_after_refusals(input int frame);
    bit pending;
    int config_index;
    config_index = frame_config[frame];
    if (config_index < 0) fail("limits: frame 1 loads no configuration");
    wait (src_wait_frame == frame && res_index >= frame_first_word[frame]);
    ring_wait();
    ring_idle($sformatf("frame %0d sent", frame - 1));
    if (!core_idle) fail("limits: the core is not idle after frame 0");

    ring_request(made_up_table(0), 1'b0);
    ring_check("width 0 refused between frames", 0, 1'b1, pending);
    ring_request(made_up_table(MAX_WIDTH + 1), 1'b0);
    ring_check("width 52 refused between frames", 0, 1'b1, pending);
    if (!core_idle || beats_taken != frame_first_beat[frame])
      fail("limits: the core left idle or took a beat during the refused updates");
    $display("limits: widths 0 and 52 refused between frames, the core idle");

    ring_request(config_mem[config_index], 1'b0);
    ring_check($sformatf("configuration %0d for frame %0d", config_index, frame), 1, 1'b1, pending);
    gate_open[frame] = 1'b1;
  endtask

  // Ring reset while frame 0 is in flight, then the next configuration from the first edge
  task automatic serve_after_ring_reset(input int frame);
    bit pending;
    int config_index;
    config_index = frame_config[frame];
    if (config_index < 0) fail("ring_reset: frame 1 loads no configuration");
    wait (res_index >= ring_reset_word);
    ring_wait();
    ring_check("before ring reset", 0, 1'b1, pending);
    if (res_index >= frame_first_word[1])
      fail("ring_reset: frame 0's results were complete before the ring reset");
    ring_reset_pulse();
    $display("ring_reset: ring reset released at result word %0d", res_index);

    // ring_in and ring_shift are set before the first edge after the release
    ring_request(config_mem[config_index], 1'b0);
    ring_check("after ring reset and update", 1, 1'b1, pending);
    gate_open[frame] = 1'b1;
  endtask

  // Update behind held results, then a second update that must be ignored
  task automatic serve_with_results_held(input int frame);
    bit pending;
    int config_index;
    int width;
    int waiting;
    config_index = frame_config[frame];
    ring_wait();
    ring_idle($sformatf("before frame %0d", frame));
    res_hold = 1'b1;
    while (ready_low_run < FULL_CYCLES && src_wait_frame != frame) core_step();
    waiting = (beats_taken + CTU_BEATS - 1) / CTU_BEATS - ctus_received;
    if (waiting > 0) held_updates++;
    $display("config: update for frame %0d with res_ready held low, %0d CTUs not yet sent, window %s", frame,
             waiting, ready_low_run >= FULL_CYCLES ? "full" : "not full");

    ring_wait();
    ring_request(config_mem[config_index], 1'b0);
    ring_check($sformatf("configuration %0d for frame %0d", config_index, frame), 1, 1'b1, pending);
    width = int'(config_mem[config_index][629:624]) % MAX_WIDTH + 1;
    ring_request(made_up_table(width), 1'b1);
    ring_check("second update while pending", 1, 1'b1, pending);
    gate_open[frame] = 1'b1;
    res_hold = 1'b0;
  endtask

  // Updates withdrawn by ring resets with the frames they tagged still waiting
  task automatic serve_withdrawn();
    bit pending;
    int frame1_ctu;
    int frame3_ctu;
    int frame4_ctu;
    int waiting;
    int width;
    frame1_ctu = frame_first_beat[1] / CTU_BEATS;
    frame3_ctu = frame_first_beat[3] / CTU_BEATS;
    frame4_ctu = frame_first_beat[4] / CTU_BEATS;

    // Made-up update tagged to all of frame 1 while frame 0's results are held
    ring_idle("configuration 0 applied");
    ring_request(made_up_table(MAX_WIDTH), 1'b0);
    ring_check("made-up update before frame 1", 1, 1'b1, pending);
    gate_open[1] = 1'b1;

    wait (src_wait_frame == 2);
    ring_wait();
    ring_check("frame 1 accepted", 1, 1'b1, pending);

    // CTU k cannot start before CTU k-2 is fully sent
    if (res_index >= (frame1_ctu - 1) * CTU_WORDS)
      fail("withdrawn: processing may have reached frame 1 before the ring reset");
    ring_reset_pulse();

    // The live width is still configuration 0's
    width_latest = width_before;
    $display("withdrawn: ring reset released at result word %0d", res_index);
    ring_check("after ring reset", 0, 1'b1, pending);

    ring_request(config_mem[1], 1'b0);
    ring_check("configuration 1 for frame 2", 1, 1'b1, pending);
    if (res_index >= (frame1_ctu - 1) * CTU_WORDS)
      fail("withdrawn: processing may have reached frame 1 before the next update");
    gate_open[2] = 1'b1;
    res_hold = 1'b0;

    // Made-up update tagged to frame 3's first CTU while frame 2's results are held
    ring_idle("configuration 1 applied");
    width = MAX_WIDTH;
    while (width == int'(config_mem[1][629:624]) || width == int'(config_mem[2][629:624])) width--;
    ring_request(made_up_table(width), 1'b0);
    ring_check("made-up update before frame 3", 1, 1'b1, pending);
    gate_open[3] = 1'b1;

    wait (tagged_started);
    ring_wait();
    ring_check("frame 3's first CTU accepted", 1, 1'b1, pending);
    waiting = frame3_ctu - res_index / CTU_WORDS - 2;
    if (waiting < 6)
      fail($sformatf("withdrawn: frame 3's first CTU is behind only %0d CTUs not yet started at the ring reset", waiting));
    $display("withdrawn: ring reset with frame 3's first CTU behind at least %0d CTUs", waiting);
    ring_reset_pulse();
    width_latest = width_before;
    ring_check("after the second ring reset", 0, 1'b1, pending);

    ring_request(config_mem[2], 1'b0);
    ring_check("configuration 2 with frame 3 waiting", 1, 1'b1, pending);
    if (res_index >= (frame3_ctu - 1) * CTU_WORDS)
      fail("withdrawn: processing may have reached frame 3 before configuration 2 was requested");
    second_update = 1'b1;
    gate_open[4] = 1'b1;
    hold_word = -1;

    // Still pending, with the count unchanged, once frame 3's first CTU has run
    wait (res_index >= frame_first_word[3] + CTU_WORDS);
    ring_wait();
    ring_check("frame 3 processed", 1, 1'b1, pending);
    if (res_index >= (frame4_ctu - 1) * CTU_WORDS)
      fail("withdrawn: frame 4 may have started before the status read after frame 3");
  endtask

  // Second update pending across a core reset that drops the frame it tagged
  task automatic serve_reset_update();
    bit pending;
    ring_idle("configuration 0 applied");
    wait (src_wait_frame == 2);
    ring_wait();
    ring_request(config_mem[1], 1'b0);
    ring_check("configuration 1 before frame 2", 1, 1'b1, pending);
    gate_open[2] = 1'b1;

    wait (core_held);
    ring_wait();
    ring_check("core held in reset", 1, 1'b1, pending);
    gate_open[3] = 1'b1;
  endtask

  task automatic ring_thread();
    bit pending;

    // First configuration before any beat, unless it was requested with the core in reset
    if (test_name != "reset_update") begin
      ring_wait();
      ring_request(config_mem[0], 1'b0);
      ring_check("configuration 0", 1, 1'b1, pending);
      gate_open[0] = 1'b1;
    end

    // Refused widths while frame 0 runs
    if (test_name == "limits") begin
      ring_idle("configuration 0 applied");
      ring_request(made_up_table(0), 1'b0);
      ring_check("width 0 refused", 0, 1'b1, pending);
      ring_request(made_up_table(MAX_WIDTH + 1), 1'b0);
      ring_check("width 52 refused", 0, 1'b1, pending);
      if (frame_first_word[1] - res_index < 2 * CTU_WORDS)
        fail("limits: frame 0's results were nearly complete before the refused updates");
      $display("limits: refused updates done at result word %0d of %0d", res_index, frame_first_word[1]);
    end

    if (test_name == "withdrawn") serve_withdrawn();
    else if (test_name == "reset_update") serve_reset_update();
    else for (int frame = 1; frame < frame_count; frame++) begin
      if (!gate_needed[frame]) continue;
      if (test_name == "limits" && frame == 1) serve_after_refusals(frame);
      else if (test_name == "ring_reset" && frame == 1) serve_after_ring_reset(frame);
      else if (test_name == "config" && frame_config[frame] >= 0) serve_with_results_held(frame);
      else serve_frame(frame, test_name == "core_reset" && frame == 1);
    end
    ring_done = 1'b1;
  endtask

  // Short ring resets across the acknowledge of a tagged CTU
  localparam int  PATTERN_BITS = 32;
  localparam int  SWEEP_FIRST_CYCLES = -2;
  localparam int  SWEEP_LEAD_EDGES = 16;
  localparam int  SWEEP_PHASES = 10;
  localparam real RESET_EDGE_LATEST = 18.0;
  localparam real RESET_AFTER_EDGE = 0.3;
  localparam real RESET_RELEASE = 20.0;

  string                 phase_name = "";
  logic [CHAIN_BITS-1:0] pattern_table = '0;
  int                    chain_offset = 0;

  function automatic string signed_ns(input real value);
    return $sformatf("%s%0.1f", value < 0.0 ? "-" : "+", value < 0.0 ? -value : value);
  endfunction

  // The case's two tables repeat one 32-bit pattern 16 bits apart. 16 shifts that continue the pattern
  // turn the chain from table 0 into table 1, and a status read turns it back, so no pair needs a full load.
  task automatic pattern_step();
    ring_in = pattern_table[(chain_offset + CHAIN_BITS) % PATTERN_BITS];
    ring_shift = 1'b1;
    ring_wait();
    ring_shift = 1'b0;
    ring_in = 1'b0;
    chain_offset = (chain_offset + 1) % PATTERN_BITS;
  endtask

  task automatic request_update();
    ring_update = 1'b1;
    ring_wait();
    ring_update = 1'b0;
  endtask

  task automatic pattern_check(input string label, input bit pending, input int count, input int width);
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] expected;
    string seen;
    ring_capture = 1'b1;
    ring_wait();
    ring_capture = 1'b0;
    for (int i = 0; i < STATUS_BITS; i++) begin
      status[i] = ring_out;
      pattern_step();
    end
    expected = {7'(count), 6'(width), 2'b00, pending};
    seen = $sformatf("status %04h (pending %0b ignored %0b refused %0b width %0d count %0d)",
                     status, status[0], status[1], status[2], status[8:3], status[15:9]);
    if (status != expected)
      fail($sformatf("short_reset %s: %s, expected pending %0b ignored 0 refused 0 width %0d count %0d", label, seen,
                     pending, width, count));
  endtask

  // E0 is the ring edge, out of the next ten, with a core_clk edge closest before E0 + 18 ns. The reset
  // falls 0.3 ns after that core edge and rises at E0 + 20 ns, the latest the ring master may, so that
  // the core sees the request fall as late as it can. G's src_sof is taken the given number of core
  // cycles before that core edge (after it when negative).
  task automatic sweep_pair(input int pair, input int f, input int cycles, input bit second_edge, input int width);
    bit      never = 1'b0;
    int      g_first;
    string   which;
    realtime core_edge;
    realtime ring_edge;
    realtime candidate;
    realtime latest;
    realtime edge_zero;
    realtime reset_edge;
    realtime g_edge;
    realtime g_taken;
    realtime wait_time;
    g_first = frame_first_beat[f + 1];
    which = second_edge ? "second" : "first";

    // Table 0 requested again for F, then the chain turned to table 1
    request_update();
    repeat (PATTERN_BITS / 2) pattern_step();

    // E0 and the core edge ahead of the reset
    @(posedge core_clk);
    core_edge = $realtime;
    @(posedge ring_clk);
    ring_edge = $realtime;
    edge_zero = 0.0;
    reset_edge = 0.0;
    for (int m = 0; m < SWEEP_PHASES; m++) begin
      candidate = ring_edge + (SWEEP_LEAD_EDGES + m) * RING_PERIOD;
      latest = core_edge + $floor((candidate + RESET_EDGE_LATEST - core_edge) / core_period) * core_period;
      if (m == 0 || latest - candidate > reset_edge - edge_zero) begin
        edge_zero = candidate;
        reset_edge = latest;
      end
    end
    g_edge = reset_edge - cycles * core_period;
    wait_time = g_edge - (CTU_BEATS + 1.5) * core_period - $realtime;
    if (wait_time < 0.0 || g_edge - edge_zero > RING_PERIOD - DRIVE_DELAY)
      fail($sformatf("short_reset: pair %0d cannot place G's src_sof %0d core cycles before the reset", pair, cycles));

    fork
      begin
        #(wait_time);
        @(posedge core_clk);
        #(DRIVE_DELAY);
        for (int beat = frame_first_beat[f]; beat < g_first + CTU_BEATS; beat++) begin
          source_send(beat, never);
          if (beat == g_first) g_taken = $realtime - DRIVE_DELAY;
        end
      end
      begin
        #(reset_edge + RESET_AFTER_EDGE - $realtime);
        ring_rst_n = 1'b0;
        #(edge_zero + RESET_RELEASE - $realtime);
        ring_rst_n = 1'b1;
        if (second_edge) ring_wait();
        request_update();
      end
    join
    if (g_taken - g_edge > 0.01 || g_edge - g_taken > 0.01)
      fail($sformatf("short_reset: pair %0d took G's src_sof at E0 %s ns, aimed at E0 %s ns", pair,
                     signed_ns(g_taken - edge_zero), signed_ns(g_edge - edge_zero)));
    $display("short_reset: pair %0d, G's src_sof at E0 %s ns, ring reset from E0 %s to E0 %s ns, table 1 requested on the %s edge after the release",
             pair, signed_ns(g_edge - edge_zero), signed_ns(reset_edge + RESET_AFTER_EDGE - edge_zero),
             signed_ns(RESET_RELEASE), which);

    // G's words are table 0's, and table 1 waits for a frame of its own
    wait (res_index >= frame_first_word[f + 2]);
    ring_wait();
    pattern_check($sformatf("pair %0d", pair), 1'b1, 0, width);
  endtask

  task automatic short_reset_phase();
    bit  never = 1'b0;
    int  first_frame;
    int  first_config;
    int  pairs;
    int  last;
    int  width_old;
    int  width_new;
    first_frame = frame_count;
    first_config = config_count;
    load_case("short_reset");
    pairs = (frame_count - first_frame - 2) / 2;
    last = frame_count - 1;

    // Frame 0 takes table 0, the pairs none, the last frame table 1
    if (config_count - first_config != 2 || pairs < 2 || (frame_count - first_frame) % 2 != 0
        || frame_config[last] != first_config + 1)
      fail("short_reset: the case needs two configurations, frame 0 and the last frame taking them, and two pairs or more");
    for (int f = first_frame + 1; f < last; f++) begin
      if (frame_first_beat[f + 1] - frame_first_beat[f] != CTU_BEATS)
        fail($sformatf("short_reset: frame %0d is not one CTU", f - first_frame));
    end
    pattern_table = config_mem[first_config];
    for (int i = 0; i < CHAIN_BITS; i++) begin
      if (pattern_table[i] != pattern_table[i % PATTERN_BITS]
          || config_mem[first_config + 1][i] != pattern_table[(i + PATTERN_BITS / 2) % PATTERN_BITS])
        fail("short_reset: the two tables are not one 32-bit pattern 16 bits apart");
    end
    width_old = int'(config_mem[first_config][629:624]);
    width_new = int'(config_mem[first_config + 1][629:624]);
    $display("short_reset: %0d pairs, widths %0d and %0d, from result word %0d", pairs, width_old, width_new,
             frame_first_word[first_frame]);

    // Table 0 through frame 0, from a cleared count
    ring_wait();
    ring_reset_pulse();
    ring_load(pattern_table);
    chain_offset = 0;
    request_update();
    for (int beat = frame_first_beat[first_frame]; beat < frame_first_beat[first_frame + 1]; beat++)
      source_send(beat, never);
    wait (res_index >= frame_first_word[first_frame + 1]);
    ring_wait();
    pattern_check("table 0 applied", 1'b0, 1, width_old);
    repeat (PATTERN_BITS / 2) pattern_step();

    // Pairs from the reset ahead of F to the handshake done, table 1 on the first or second edge after the
    // release in turn. Each pair but the last withdraws table 1 again, which leaves the chain on table 0.
    for (int pair = 0; pair < pairs; pair++) begin
      sweep_pair(pair, first_frame + 1 + 2 * pair, SWEEP_FIRST_CYCLES + pair, pair % 2, width_old);
      if (pair < pairs - 1) ring_reset_pulse();
    end

    // The last frame is tagged for table 1
    for (int beat = frame_first_beat[last]; beat < beat_count; beat++) source_send(beat, never);
    wait (res_index >= word_count);
    ring_wait();
    pattern_check("table 1 through the last frame", 1'b0, 1, width_new);
  endtask

  // Run
  initial begin
    bit    pending;
    real   average;
    int    ctus;

    if (!$value$plusargs("test=%s", test_name)) fail("no +test given");
    void'($value$plusargs("seed=%d", seed));

    case (test_name)
      "workload": idle_junk = 1'b0;
      "stalls": begin
        src_gap_percent = 30;
        src_gap_max = 8;
        res_stall_percent = 30;
        res_stall_max = 16;
      end
      "core_reset", "ring_reset", "config", "withdrawn", "above_rows", "reset_update": ;
      "limits", "narrow", "borders", "half_row", "rounding", "lambda_max": begin
        src_gap_percent = 10;
        src_gap_max = 3;
        res_stall_percent = 10;
        res_stall_max = 6;
      end
      default: fail({"unknown test ", test_name});
    endcase
    source_random ^= 32'(seed) * 32'h9e37_79b9;
    result_random ^= 32'(seed) * 32'h85eb_ca6b;
    ring_random ^= 32'(seed) * 32'hc2b2_ae35;

    load_case(test_name);
    $display("test %s: %0d frames, %0d CTUs, %0d configurations, core_clk %0.3f ns, seed %0d",
             test_name, frame_count, beat_count / CTU_BEATS, config_count, core_period, seed);

    foreach (gate_open[f]) gate_open[f] = 1'b0;
    foreach (gate_needed[f]) gate_needed[f] = f < frame_count && frame_config[f] >= 0;
    if ((test_name == "core_reset" || test_name == "ring_reset") && frame_count < 2)
      fail($sformatf("%s: the case needs at least two frames", test_name));
    if (test_name == "limits") begin
      int high_qp;
      high_qp = 0;
      for (int b = 0; b < beat_count; b += CTU_BEATS) high_qp += beat_mem[b][133:128] > 6'd51 ? 1 : 0;
      if (high_qp == 0) fail("limits: the case has no CTU with a QP above 51");
      $display("limits: %0d CTUs with a QP above 51", high_qp);
    end
    ring_reset_word = frame_count > 1 ? frame_first_word[1] / 2 : 0;

    // Frames 1 and 3 wait for the updates that are withdrawn, with results held from the start and
    // again from frame 2's first word
    if (test_name == "withdrawn") begin
      if (frame_count != 5 || config_count != 3 || frame_config[1] >= 0 || frame_config[2] != 1
          || frame_config[3] >= 0 || frame_config[4] != 2 || frame_first_beat[1] < 3 * CTU_BEATS
          || frame_first_beat[3] - frame_first_beat[2] < 8 * CTU_BEATS
          || frame_first_beat[4] - frame_first_beat[3] < 2 * CTU_BEATS)
        fail({"withdrawn: the case needs five frames, frame 0 of at least three CTUs, frame 2 of at least eight, ",
              "frame 3 of at least two, and configurations for frames 0, 2 and 4 only"});
      gate_needed[1] = 1'b1;
      gate_needed[3] = 1'b1;
      res_hold = 1'b1;
      hold_word = frame_first_word[2];
    end

    // Frame 2 waits for the second update, and frame 1's results stay held until the core reset
    if (test_name == "reset_update") begin
      if (frame_count != 4 || config_count != 2 || frame_config[1] >= 0 || frame_config[2] >= 0
          || frame_config[3] != 1 || frame_first_beat[2] - frame_first_beat[1] < 6 * CTU_BEATS
          || frame_first_beat[3] - frame_first_beat[2] < 2 * CTU_BEATS)
        fail({"reset_update: the case needs four frames, frame 1 of at least six CTUs, frame 2 of at least two, ",
              "and configurations for frames 0 and 3 only"});
      gate_needed[2] = 1'b1;
      hold_word = frame_first_word[1];
    end

    // A phase of its own may follow the run's test once that has passed
    if ($value$plusargs("phase=%s", phase_name) && phase_name != "short_reset")
      fail({"unknown phase ", phase_name});

    if (test_name == "half_row") check_half_row();
    if (test_name == "above_rows") check_above_rows();

    // A short directed case may follow the run's own, since the bench has at most twelve runs. Its
    // first frame loads its own configuration, so its words are those it gives alone.
    if ($value$plusargs("then=%s", then_name)) begin
      if (test_name != "narrow" && test_name != "borders")
        fail({"+then follows only narrow or borders, whose runs have no sequence of their own, not ", test_name});
      load_case(then_name);
      foreach (gate_needed[f]) gate_needed[f] = f < frame_count && frame_config[f] >= 0;
      $display("test %s: case %s follows from result word %0d, %0d frames, %0d CTUs in all", test_name, then_name,
               case_first_word[1], frame_count, beat_count / CTU_BEATS);
    end

    // Both resets asserted with an edge, then released
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    checks_on = 1'b1;
    repeat (3) @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1'b1;

    // Update requested and frame 0's first beat offered while the core is still in reset
    if (test_name == "reset_update") begin
      ring_wait();
      ring_request(config_mem[0], 1'b0);
      ring_check("configuration 0 with the core in reset", 1, 1'b1, pending);
      gate_open[0] = 1'b1;
      source_offer(0);
      source_beat = 0;
    end
    repeat (4) core_step();
    core_rst_n = 1'b1;
    res_ready = res_stall_percent == 0;

    fork
      ring_thread();
      source_thread();
      result_thread();
    join_none
    if (test_name == "stalls") fork long_stall_thread(); join_none

    wait (source_done && ring_done && res_index >= word_count);
    res_final = 1'b1;
    repeat (TAIL_CYCLES) core_step();

    ring_wait();
    ring_check("final", 0, 1'b1, pending);
    if (phase_name == "short_reset") short_reset_phase();

    // Run-specific checks
    if (test_name == "stalls" && !window_filled)
      fail("stalls: src_ready never fell during the long res_ready stall");
    if (test_name == "config" && held_updates == 0)
      fail("config: no update was made with CTUs of the previous frame still waiting");
    if (test_name == "core_reset")
      $display("core_reset: reset at result word %0d, frame 0 has words %0d to %0d", reset_word_seen,
               frame_first_word[0], frame_first_word[1] - 1);

    if (test_name == "workload") begin
      ctus = word_count / CTU_WORDS;
      if (ctus < 6) fail("workload: fewer than 6 CTUs, no steady state to measure");
      average = real'(ctu_first_cycle[ctus - 2] - ctu_first_cycle[3]) / real'(ctus - 5);
      $display("workload: %0.1f cycles per CTU over CTUs 3 to %0d", average, ctus - 2);
      $display("FIGURE ctu_cycles %0d", $rtoi(average + 0.5));
      $display("FIGURE steady_start_ns %0.0f", ctu_first_time[3]);
      $display("FIGURE steady_end_ns %0.0f", ctu_first_time[ctus - 2]);
    end

    $display("test %s: %0d result words checked in %0d cycles, %0d with the core idle", test_name, word_count,
             cycle, idle_edges);
    $display("BENCH PASS");
    $finish;
  end

endmodule
