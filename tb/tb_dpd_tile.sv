module tb_dpd_tile;
  timeunit 1ns;
  timeprecision 1ps;

  // NOMINAL CLOCKS AND LIMITS
  localparam real DSP_PERIOD_NS = 0.8889;
  localparam real DAC_PERIOD_NS = 3.5556;
  localparam real OBS_PERIOD_NS = 1.7778;
  localparam real FAB_PERIOD_NS = 2.6667;
  localparam real CLOCK_START_NS = 1.0;
  localparam real RESET_HOLD_NS = 50.0;          // start-up reset, above the 40 ns minimum
  localparam real DRIVE_NS = 0.05;               // inputs change this long after their clock edge
  localparam int  LATENCY_CYCLES = 34;
  localparam int  LATENCY_LIMIT = 40;
  localparam real SAMPLES_PER_CYCLE = 2.0;
  localparam int  AHB_TIMEOUT_CYCLES = 400;      // clk_fab cycles for one transfer phase
  localparam int  WORD_GAP_CYCLES = 16;          // clk_dac cycles that end a throughput window
  localparam int  TAIL_WORDS = 16;               // unmatched words allowed at the end of an open skip window
  localparam int  FAIL_LIMIT = 20;

  localparam int  CALIBRATION_TRIES = 40;       // CYCLE_COUNT reads that may get ERROR while clk_dsp leaves reset

  localparam logic [15:0] ADDRESS_COMMAND = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0020;
  localparam logic [15:0] ADDRESS_FLAGS = 16'h0024;
  localparam logic [15:0] ADDRESS_IN_STAMP = 16'h0030;
  localparam logic [15:0] ADDRESS_OUT_STAMP = 16'h0034;
  localparam logic [15:0] ADDRESS_CYCLE_COUNT = 16'h0038;

  // DUT PORTS
  logic         clk_dsp, clk_dac, clk_obs, clk_fab;
  logic         rst_dsp_n, rst_dac_n, rst_obs_n, rst_fab_n;
  logic [47:0]  ch_data;
  logic         ch_sync;
  logic [256:0] rx_in, rx_out;
  logic [191:0] dac_data;
  logic         dac_valid;
  logic [23:0]  obs_data;
  logic         obs_valid;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout, ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en, scan_mode;
  logic [87:0]  scan_in, scan_out;

  dpd_tile dut (
    .clk_dsp, .clk_dac, .clk_obs, .clk_fab,
    .rst_dsp_n, .rst_dac_n, .rst_obs_n, .rst_fab_n,
    .ch_data, .ch_sync, .rx_in, .rx_out, .dac_data, .dac_valid, .obs_data, .obs_valid,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  // A single slave sits on the bus, so its own HREADYOUT closes the loop
  assign ahb_hready = ahb_hreadyout;

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  // RUN STATE
  string case_dir;
  real   dsp_period, dac_period, obs_period, fab_period, dac_phase;
  real   dac_ppm;
  string obs_pattern;
  // Control state has declaration initializers: a start from random values must not let any
  // process run ahead of the settings or the start-up reset.
  bit    settings_ready = 1'b0;
  bit    released = 1'b0;          // start-up reset released
  bit    finished = 1'b0;
  int    bench_cycle = -1;         // clk_dsp cycle since release
  int    fail_count = 0;

  logic [51:0]  stim [$];
  logic [191:0] expect_word [$];
  bit           expect_skipok [$];
  bit           expect_resync [$];

  int           op_line [$];
  int           op_cycle [$];
  string        op_kind [$];
  logic [31:0]  op_a [$];
  logic [31:0]  op_b [$];
  logic [31:0]  op_c [$];
  logic [31:0]  op_d [$];
  string        op_name [$];
  real          op_ns [$];

  string tokens [$];

  // Stops the run for a problem that leaves nothing sensible to check. The caller is held,
  // because one simulator lets the calling process go on until it next waits.
  task automatic abort(input string message);
    $display("BENCH FAIL cycle %0d: %s", bench_cycle, message);
    $finish;
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", bench_cycle, message);
    fail_count++;
    if (fail_count >= FAIL_LIMIT) begin
      abort($sformatf("stopped after %0d failures", fail_count));
    end
  endtask

  // FILE READING
  function automatic void split_line(input string line);
    string word;
    tokens.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line[i];
      if (c == "#") break;
      // character codes, since one simulator reads the escape for carriage return as a letter
      if (c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13) begin
        if (word.len() > 0) tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0) tokens.push_back(word);
  endfunction

  function automatic bit is_hex(input string word);
    if (word.len() == 0) return 0;
    for (int i = 0; i < word.len(); i++) begin
      byte c;
      c = word[i];
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) return 0;
    end
    return 1;
  endfunction

  function automatic bit is_number(input string word);
    int start;
    bit digits;
    start = (word.len() > 0 && (word[0] == "+" || word[0] == "-")) ? 1 : 0;
    digits = 0;
    for (int i = start; i < word.len(); i++) begin
      byte c;
      c = word[i];
      if (c >= "0" && c <= "9") digits = 1;
      else if (c != ".") return 0;
    end
    return digits;
  endfunction

  function automatic real to_real(input string word);
    if (word.len() > 0 && word[0] == "+") word = word.substr(1, word.len() - 1);
    return word.atoreal();
  endfunction

  function automatic logic [31:0] to_hex(input string word);
    logic [31:0] value;
    value = 0;
    void'($sscanf(word, "%h", value));
    return value;
  endfunction

  task automatic read_settings();
    int fd, line_number;
    string line, key;
    fd = $fopen({case_dir, "/run.txt"}, "r");
    if (fd == 0) abort({"cannot open ", case_dir, "/run.txt"});
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split_line(line);
      if (tokens.size() == 0) continue;
      if (tokens.size() != 2) abort($sformatf("run.txt line %0d: expected a key and a value", line_number));
      key = tokens[0];
      if (key == "obs_pattern") begin
        obs_pattern = tokens[1];
        if (obs_pattern != "counter" && obs_pattern != "random" && obs_pattern != "idle")
          abort($sformatf("run.txt line %0d: unknown obs_pattern %s", line_number, obs_pattern));
        continue;
      end
      if (!is_number(tokens[1])) abort($sformatf("run.txt line %0d: %s is not a number", line_number, tokens[1]));
      case (key)
        "dac_ppm":       dac_ppm = to_real(tokens[1]);
        "dac_phase_ps":  dac_phase = to_real(tokens[1]) / 1000.0;
        "obs_period_ps": obs_period = to_real(tokens[1]) / 1000.0;
        "fab_period_ps": fab_period = to_real(tokens[1]) / 1000.0;
        "random_init":   ;
        default: abort($sformatf("run.txt line %0d: unknown key %s", line_number, key));
      endcase
    end
    $fclose(fd);
    dac_period = DAC_PERIOD_NS / (1.0 + dac_ppm * 1.0e-6);
    if (obs_period <= 0.0 || fab_period <= 0.0 || dac_phase < 0.0)
      abort("run.txt: periods must be positive and dac_phase_ps not negative");
  endtask

  task automatic read_stimulus();
    int fd, line_number;
    string line;
    logic [51:0] value;
    fd = $fopen({case_dir, "/stim.hex"}, "r");
    if (fd == 0) abort({"cannot open ", case_dir, "/stim.hex"});
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split_line(line);
      if (tokens.size() == 0) continue;
      if (tokens.size() != 1 || tokens[0].len() != 13 || !is_hex(tokens[0]))
        abort($sformatf("stim.hex line %0d: expected 13 hex digits", line_number));
      void'($sscanf(tokens[0], "%h", value));
      if (value[51:49] != 0) abort($sformatf("stim.hex line %0d: bits above ch_sync are set", line_number));
      stim.push_back(value);
    end
    $fclose(fd);
    if (stim.size() == 0) abort("stim.hex is empty");
  endtask

  task automatic read_expectation();
    int fd, line_number;
    string line;
    bit skipok, resync;
    logic [191:0] value;
    fd = $fopen({case_dir, "/expect.hex"}, "r");
    if (fd == 0) abort({"cannot open ", case_dir, "/expect.hex"});
    line_number = 0;
    skipok = 0;
    resync = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split_line(line);
      if (tokens.size() == 0) continue;
      if (tokens.size() != 1) abort($sformatf("expect.hex line %0d: one item a line", line_number));
      if (tokens[0] == "SKIPOK") begin skipok = 1; continue; end
      if (tokens[0] == "RESYNC") begin resync = 1; continue; end
      if (tokens[0].len() != 48 || !is_hex(tokens[0]))
        abort($sformatf("expect.hex line %0d: expected 48 hex digits", line_number));
      void'($sscanf(tokens[0], "%h", value));
      expect_word.push_back(value);
      expect_skipok.push_back(skipok);
      expect_resync.push_back(resync);
      skipok = 0;
      resync = 0;
    end
    $fclose(fd);
    if (skipok || resync) abort("expect.hex ends with a marker that has no word");
  endtask

  task automatic read_operations();
    int fd, line_number, arguments;
    string line, kind;
    bit ended;
    fd = $fopen({case_dir, "/ops.txt"}, "r");
    if (fd == 0) abort({"cannot open ", case_dir, "/ops.txt"});
    line_number = 0;
    ended = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split_line(line);
      if (tokens.size() == 0) continue;
      if (ended) abort($sformatf("ops.txt line %0d: operation after END", line_number));
      if (tokens.size() < 2 || !is_number(tokens[0]))
        abort($sformatf("ops.txt line %0d: expected a cycle and an operation", line_number));
      kind = tokens[1];
      case (kind)
        "W", "WE", "RS", "FLAGS": arguments = 2;
        "R", "MEET":              arguments = 3;
        "PAIR", "RC", "RD":       arguments = 4;
        "RE":                     arguments = 1;
        "RT":                     arguments = 0;
        "RESET":                  arguments = 2;
        "LATENCY", "END":         arguments = 0;
        default: abort($sformatf("ops.txt line %0d: unknown operation %s", line_number, kind));
      endcase
      if (tokens.size() != arguments + 2)
        abort($sformatf("ops.txt line %0d: %s takes %0d arguments", line_number, kind, arguments));
      op_line.push_back(line_number);
      op_cycle.push_back(tokens[0].atoi());
      op_kind.push_back(kind);
      if (kind == "RESET") begin
        if (tokens[2] != "dsp" && tokens[2] != "dac" && tokens[2] != "obs" && tokens[2] != "fab" && tokens[2] != "all")
          abort($sformatf("ops.txt line %0d: unknown reset %s", line_number, tokens[2]));
        if (!is_number(tokens[3])) abort($sformatf("ops.txt line %0d: bad reset length", line_number));
        op_name.push_back(tokens[2]);
        op_ns.push_back(to_real(tokens[3]));
        op_a.push_back(0);
        op_b.push_back(0);
        op_c.push_back(0);
        op_d.push_back(0);
      end else begin
        for (int i = 2; i < tokens.size(); i++)
          if (!is_hex(tokens[i])) abort($sformatf("ops.txt line %0d: %s is not hex", line_number, tokens[i]));
        op_name.push_back("");
        op_ns.push_back(0.0);
        op_a.push_back(arguments > 0 ? to_hex(tokens[2]) : 32'h0);
        op_b.push_back(arguments > 1 ? to_hex(tokens[3]) : 32'h0);
        op_c.push_back(arguments > 2 ? to_hex(tokens[4]) : 32'h0);
        op_d.push_back(arguments > 3 ? to_hex(tokens[5]) : 32'h0);
      end
      if (kind == "END") ended = 1;
    end
    $fclose(fd);
    if (!ended) abort("ops.txt has no END");
  endtask

  initial begin : settings
    dac_ppm = 0.0;
    dac_phase = 0.0;
    obs_period = OBS_PERIOD_NS;
    fab_period = FAB_PERIOD_NS;
    obs_pattern = "counter";
    if (!$value$plusargs("period_ns=%f", dsp_period)) dsp_period = DSP_PERIOD_NS;
    if (dsp_period <= 0.0) abort("+period_ns must be positive");
    if (!$value$plusargs("case=%s", case_dir)) abort("no +case=<run folder> given");
    read_settings();
    read_stimulus();
    read_expectation();
    read_operations();
    $display("BENCH run %s: %0d cycles, %0d words, %0d operations", case_dir, stim.size(), expect_word.size(),
             op_kind.size());
    $display("BENCH clocks ns: dsp %.4f dac %.4f obs %.4f fab %.4f, dac phase %.3f", dsp_period, dac_period,
             obs_period, fab_period, dac_phase);
    settings_ready = 1;
  end

  // CLOCKS
  // Every edge is placed from its index rather than from the previous edge, so the rounding to
  // the time precision never accumulates and clk_dac stays locked to clk_dsp over a whole run.
  initial begin : dsp_clock
    longint edge_index;
    clk_dsp = 1'b0;
    wait (settings_ready);
    edge_index = 0;
    forever begin
      #(CLOCK_START_NS + edge_index * dsp_period / 2.0 - $realtime);
      clk_dsp = ~clk_dsp;
      edge_index++;
    end
  end

  initial begin : dac_clock
    longint edge_index;
    clk_dac = 1'b0;
    wait (settings_ready);
    edge_index = 0;
    forever begin
      #(CLOCK_START_NS + dac_phase + edge_index * dac_period / 2.0 - $realtime);
      clk_dac = ~clk_dac;
      edge_index++;
    end
  end

  initial begin : obs_clock
    longint edge_index;
    clk_obs = 1'b0;
    wait (settings_ready);
    edge_index = 0;
    forever begin
      #(CLOCK_START_NS + 0.37 + edge_index * obs_period / 2.0 - $realtime);
      clk_obs = ~clk_obs;
      edge_index++;
    end
  end

  initial begin : fab_clock
    longint edge_index;
    clk_fab = 1'b0;
    wait (settings_ready);
    edge_index = 0;
    forever begin
      #(CLOCK_START_NS + 0.61 + edge_index * fab_period / 2.0 - $realtime);
      clk_fab = ~clk_fab;
      edge_index++;
    end
  end

  // RESETS
  // Each pin is low while any request holds it, so overlapping RESET operations add up
  int reset_holds [4] = '{1, 1, 1, 1};   // dsp, dac, obs, fab

  assign rst_dsp_n = (reset_holds[0] == 0);
  assign rst_dac_n = (reset_holds[1] == 0);
  assign rst_obs_n = (reset_holds[2] == 0);
  assign rst_fab_n = (reset_holds[3] == 0);

  wire all_resets_high = rst_dsp_n && rst_dac_n && rst_obs_n && rst_fab_n;

  realtime dsp_release_time = 0.0;  // last rise of rst_dsp_n

  initial begin : startup_reset
    wait (settings_ready);
    #(RESET_HOLD_NS);
    @(negedge clk_dsp);
    for (int i = 0; i < 4; i++) reset_holds[i] = 0;
    dsp_release_time = $realtime;
    released = 1;
  end

  task automatic hold_reset(input int domain, input real length_ns);
    reset_holds[domain]++;
    #(length_ns);
    reset_holds[domain]--;
    if (domain == 0 && reset_holds[0] == 0) dsp_release_time = $realtime;
  endtask

  task automatic pulse_reset(input string name, input real length_ns);
    $display("BENCH cycle %0d: reset %s for %.1f ns", bench_cycle, name, length_ns);
    fork
      if (name == "dsp" || name == "all") hold_reset(0, length_ns);
      if (name == "dac" || name == "all") hold_reset(1, length_ns);
      if (name == "obs" || name == "all") hold_reset(2, length_ns);
      if (name == "fab" || name == "all") hold_reset(3, length_ns);
    join
  endtask

  // BENCH CYCLE AND STIMULUS
  always @(posedge clk_dsp) if (released) bench_cycle <= bench_cycle + 1;

  initial begin : stimulus
    ch_data = '0;
    ch_sync = 1'b0;
    wait (released);
    for (int index = 0; index < stim.size(); index++) begin
      @(posedge clk_dsp);
      #(DRIVE_NS);
      ch_sync = stim[index][48];
      ch_data = stim[index][47:0];
    end
    @(posedge clk_dsp);
    if (!finished) abort($sformatf("stimulus ended after %0d cycles before END", stim.size()));
  end

  // Watchdog in simulated time, past the end of the stimulus and the slowest operation
  initial begin : watchdog
    wait (released);
    #((stim.size() + 2000) * dsp_period);
    abort("watchdog expired");
  end

  // PASS-THROUGH
  logic [256:0] rx_delayed [2];
  int rx_samples = 0;

  function automatic logic [256:0] random_bus();
    logic [256:0] value;
    for (int i = 0; i < 9; i++) value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  initial begin : rx_drive
    rx_in = random_bus();
    forever begin
      @(posedge clk_dsp);
      #(DRIVE_NS);
      rx_in = random_bus();
    end
  end

  always @(negedge clk_dsp) begin
    if (rx_samples >= 2 && rx_out !== rx_delayed[1])
      fail($sformatf("rx_out is not rx_in of two cycles before: expected %h got %h", rx_delayed[1], rx_out));
    rx_delayed[1] = rx_delayed[0];
    rx_delayed[0] = rx_in;
    rx_samples++;
  end

  // OBSERVATION INPUT
  logic [23:0] obs_count;

  initial begin : obs_drive
    obs_data = '0;
    obs_valid = 1'b0;
    obs_count = '0;
    wait (settings_ready);
    forever begin
      @(posedge clk_obs);
      #(DRIVE_NS);
      case (obs_pattern)
        "counter": begin
          obs_valid = 1'b1;
          obs_data = obs_count;
          obs_count++;
        end
        "random": begin
          obs_valid = 1'b1;
          obs_data = 24'($urandom);
        end
        default: begin
          obs_valid = 1'b0;
          obs_data = '0;
        end
      endcase
    end
  end

  // UNKNOWN OUTPUTS
  always @(negedge clk_dsp)
    if (released && all_resets_high && $isunknown(scan_out)) fail("scan_out is unknown");

  always @(negedge clk_dac)
    if (released && all_resets_high && $isunknown({dac_valid, dac_data})) fail("dac_valid or dac_data is unknown");

  always @(negedge clk_fab)
    if (released && all_resets_high && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
      fail("an AHB-Lite output is unknown");

  // CONVERTER WORDS
  // A word marked SKIPOK opens a window in which a received word may match the expected one
  // or any later one, up to the next word marked RESYNC, which must then be received.
  int  word_pointer = 0;
  int  words_received = 0;
  int  words_skipped = 0;
  int  words_extra = 0;
  bit  skip_window = 1'b0;
  bit  words_failed = 1'b0;
  real segment_first = 0.0;
  real segment_last = 0.0;
  real best_first = 0.0;
  real best_last = 0.0;
  int  segment_words = 0;
  int  best_words = 0;

  task automatic close_segment();
    if (segment_words > best_words) begin
      best_words = segment_words;
      best_first = segment_first;
      best_last = segment_last;
    end
    segment_words = 0;
  endtask

  task automatic check_word(input logic [191:0] word);
    int found;
    if (segment_words > 0 && $realtime - segment_last > WORD_GAP_CYCLES * dac_period) close_segment();
    if (segment_words == 0) segment_first = $realtime;
    segment_last = $realtime;
    segment_words++;
    words_received++;

    if (words_failed) return;
    if (word_pointer >= expect_word.size()) begin
      words_extra++;
      return;
    end
    if (expect_skipok[word_pointer]) skip_window = 1;

    found = -1;
    if (word === expect_word[word_pointer]) begin
      found = word_pointer;
    end else if (skip_window) begin
      for (int i = word_pointer + 1; i < expect_word.size(); i++) begin
        if (expect_resync[i - 1]) break;
        if (word === expect_word[i]) begin
          found = i;
          break;
        end
      end
    end

    if (found < 0) begin
      fail($sformatf("dac word %0d (received %0d): expected %h got %h", word_pointer, words_received,
                     expect_word[word_pointer], word));
      words_failed = 1;
      return;
    end
    words_skipped += found - word_pointer;
    if (expect_resync[found]) skip_window = 0;
    word_pointer = found + 1;
  endtask

  always @(negedge clk_dac) begin
    if (released) begin
      if (dac_valid === 1'b1) check_word(dac_data);
      else if (dac_valid === 1'b0 && dac_data !== '0) fail($sformatf("dac_data is %h while dac_valid is low", dac_data));
    end
  end

  // AHB-LITE MASTER
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // Edge at which the slave took the last address, and the wait states of the last data phase
  realtime accept_time = 0.0;
  int      data_waits = 0;

  task automatic address_phase(input bit write, input logic [15:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // HREADY is read mid-cycle, where it is settled for the coming edge
  task automatic wait_ready(input string phase, input logic [15:0] address, output int waits);
    waits = 0;
    forever begin
      @(negedge clk_fab);
      if (ahb_hready === 1'b1) break;
      if (++waits > AHB_TIMEOUT_CYCLES) abort($sformatf("AHB-Lite %s phase at %h never completed", phase, address));
    end
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output bit error, output logic [31:0] read_data);
    int waits;
    @(posedge clk_fab);
    #(DRIVE_NS);
    address_phase(write, address, size);
    wait_ready("address", address, waits);
    @(posedge clk_fab);
    accept_time = $realtime;
    #(DRIVE_NS);
    bus_idle();
    ahb_hwdata = write ? write_data : 32'h0;

    wait_ready("data", address, data_waits);
    error = (ahb_hresp !== 1'b0);
    read_data = ahb_hrdata;
    @(posedge clk_fab);
    #(DRIVE_NS);
    ahb_hwdata = '0;
  endtask

  // Two writes back to back: the second address phase runs in the first data phase. A master
  // drops the second transfer when the first ends in ERROR, and so does this one.
  task automatic ahb_write_pair(input logic [15:0] first_address, input logic [31:0] first_data,
                                input logic [15:0] second_address, input logic [31:0] second_data,
                                output bit first_error, output bit second_error);
    int waits;
    @(posedge clk_fab);
    #(DRIVE_NS);
    address_phase(1, first_address, 3'd2);
    wait_ready("address", first_address, waits);
    @(posedge clk_fab);
    accept_time = $realtime;
    #(DRIVE_NS);
    ahb_hwdata = first_data;
    address_phase(1, second_address, 3'd2);

    waits = 0;
    forever begin
      @(negedge clk_fab);
      if (ahb_hresp === 1'b1) bus_idle();
      if (ahb_hready === 1'b1) break;
      if (++waits > AHB_TIMEOUT_CYCLES) abort($sformatf("AHB-Lite data phase at %h never completed", first_address));
    end
    first_error = (ahb_hresp !== 1'b0);
    second_error = 1'b1;
    @(posedge clk_fab);
    #(DRIVE_NS);
    bus_idle();
    ahb_hwdata = second_data;
    if (!first_error) begin
      wait_ready("data", second_address, data_waits);
      second_error = (ahb_hresp !== 1'b0);
      @(posedge clk_fab);
      #(DRIVE_NS);
    end
    ahb_hwdata = '0;
  endtask

  // ACCESS TIMING
  // A CYCLE_COUNT read ties the edge at which the slave takes an address to the clk_dsp cycle in
  // which the access is made. clk_fab keeps its phase to clk_dsp for a few hundred cycles, so later
  // accesses from an idle bus are made a fixed number of cycles after their own edge.
  longint  timing_count = 0;
  realtime timing_edge = 0.0;

  task automatic measure_access_timing(output bit measured);
    bit error;
    logic [31:0] value;
    measured = 0;
    for (int attempt = 0; attempt < CALIBRATION_TRIES && !measured; attempt++) begin
      ahb_transfer(0, ADDRESS_CYCLE_COUNT, 3'd2, 32'h0, error, value);
      if (!error) begin
        timing_count = value;
        timing_edge = accept_time;
        measured = 1;
      end
    end
  endtask

  function automatic longint count_at(input realtime edge_time);
    return timing_count + longint'($rtoi((edge_time - timing_edge) / dsp_period + 0.5));
  endfunction

  // Returns on the clk_fab edge after which an access started with ahb_transfer is made in a cycle
  // whose CYCLE_COUNT is from low to high. placed is 0 when that cycle has already passed.
  task automatic wait_for_count(input longint low, input longint high, output bit placed);
    longint made;
    placed = 0;
    repeat (2) @(posedge clk_fab);
    forever begin
      made = count_at($realtime + 2.0 * fab_period);
      if (made > high) return;
      if (made >= low) begin
        placed = 1;
        return;
      end
      @(posedge clk_fab);
    end
  endtask

  // Bench cycles of the ch_sync pulses at or before, and after, a cycle
  function automatic int sync_before(input int cycle);
    for (int index = cycle; index >= 0; index--) if (index < stim.size() && stim[index][48]) return index;
    return -1;
  endfunction

  function automatic int sync_after(input int cycle);
    for (int index = cycle + 1; index < stim.size(); index++) if (stim[index][48]) return index;
    return -1;
  endfunction

  function automatic string access_text(input int index);
    return $sformatf("ops.txt line %0d (%s %h)", op_line[index], op_kind[index], op_a[index]);
  endfunction

  // MEETING REQUESTS
  int reference_waits = 0;
  bit reference_measured = 1'b0;

  // The LOAD is made with the boundary of the next ch_sync or up to two cycles after it, so that
  // it waits behind that boundary's swap, and the macro write follows it on the bus.
  task automatic meet(input int index);
    bit error, second_error, measured, placed;
    logic [31:0] status, stamp;
    int start, previous, boundary;
    longint boundary_count, made;
    start = bench_cycle;
    previous = sync_before(start);
    boundary = sync_after(start);
    if (previous < 0 || boundary < 0) abort({access_text(index), ": needs a ch_sync before and after it"});
    if (!reference_measured) abort({access_text(index), ": needs a PAIR before it"});

    ahb_transfer(0, ADDRESS_STATUS, 3'd2, 32'h0, error, status);
    if (error || status[4] !== 1'b1 || status[3:0] !== op_a[index][3:0])
      fail({access_text(index), $sformatf(": STATUS %h, expected a swap wanted and slices %h ready", status,
                                          op_a[index][3:0])});
    ahb_transfer(0, ADDRESS_IN_STAMP, 3'd2, 32'h0, error, stamp);
    if (error) fail({access_text(index), ": IN_STAMP read got ERROR"});
    measure_access_timing(measured);
    if (!measured) abort({access_text(index), ": every CYCLE_COUNT read got ERROR"});
    if (sync_before(bench_cycle) != previous) abort({access_text(index), ": a ch_sync came before the LOAD was placed"});

    boundary_count = longint'(stamp) + (boundary - previous);
    wait_for_count(boundary_count, boundary_count + 2, placed);
    if (!placed) begin
      fail({access_text(index), ": the boundary passed before the LOAD could be placed"});
      return;
    end
    ahb_write_pair(ADDRESS_COMMAND, 32'h1, op_b[index][15:0], op_c[index], error, second_error);
    made = count_at(accept_time);
    if (error || second_error) fail({access_text(index), ": ERROR, expected OKAY"});
    $display("BENCH cycle %0d: LOAD made %0d cycles after the ch_sync of cycle %0d, write %h waited %0d clk_fab cycles, %0d without a load",
             bench_cycle, made - boundary_count, boundary, op_b[index][15:0], data_waits, reference_waits);
    if (data_waits <= reference_waits)
      fail({access_text(index), ": the write did not wait for the load, so it did not meet it"});
  endtask

  // TIMING AFTER RESET
  // CYCLE_COUNT restarts when rst_dsp_n is released. The lag from the release to count 0, seen
  // through an access from an idle bus, is measured once after one reset and holds for the next.
  longint reset_lag = 0;
  bit     reset_lag_known = 1'b0;

  function automatic longint cycles_since_release(input realtime edge_time);
    return longint'($rtoi((edge_time - dsp_release_time) / dsp_period + 0.5));
  endfunction

  task automatic measure_reset_lag(input int index);
    bit measured;
    measure_access_timing(measured);
    if (!measured) abort({access_text(index), ": every CYCLE_COUNT read got ERROR"});
    reset_lag = cycles_since_release(timing_edge) - timing_count;
    reset_lag_known = 1;
  endtask

  task automatic read_at_count(input int index);
    bit error;
    logic [31:0] data;
    longint low, made;
    realtime read_edge;
    if (!reset_lag_known) abort({access_text(index), ": needs an RT after an earlier reset"});
    low = op_a[index];
    repeat (2) @(posedge clk_fab);
    while (cycles_since_release($realtime + 2.0 * fab_period) - reset_lag < low) @(posedge clk_fab);
    if (cycles_since_release($realtime + 2.0 * fab_period) - reset_lag > low + 2) begin
      fail({access_text(index), $sformatf(": CYCLE_COUNT %0d passed before the read could be placed", low)});
      return;
    end
    ahb_transfer(0, op_b[index][15:0], 3'd2, 32'h0, error, data);
    read_edge = accept_time;

    // the count of the read, from a CYCLE_COUNT read after it
    measure_reset_lag(index);
    made = cycles_since_release(read_edge) - reset_lag;
    $display("BENCH cycle %0d: %h read at CYCLE_COUNT %0d gives %h", bench_cycle, op_b[index][15:0], made, data);
    if (made < low || made > low + 2)
      abort({access_text(index), $sformatf(": the read was made at CYCLE_COUNT %0d, not %0d to %0d", made, low, low + 2)});
    if (error) fail({access_text(index), ": ERROR, expected OKAY"});
    else if ((data & op_d[index]) !== op_c[index])
      fail({access_text(index), $sformatf(": read %h, expected %h under mask %h", data, op_c[index], op_d[index])});
  endtask

  // OPERATIONS
  int latency_figure = 0;
  bit latency_read = 1'b0;

  task automatic finish_run();
    real rate;
    finished = 1;
    close_segment();
    if (!words_failed) begin
      if (word_pointer < expect_word.size()) begin
        bit resync_ahead;
        resync_ahead = 0;
        for (int i = word_pointer; i < expect_word.size(); i++) if (expect_resync[i]) resync_ahead = 1;
        if (!skip_window || resync_ahead || expect_word.size() - word_pointer > TAIL_WORDS)
          fail($sformatf("only %0d of %0d expected words were seen; next expected %h", word_pointer,
                         expect_word.size(), expect_word[word_pointer]));
      end
    end
    $display("BENCH words: %0d received, %0d matched, %0d skipped, %0d after the list", words_received,
             word_pointer - words_skipped, words_skipped, words_extra);

    $display("FIGURE cycles %0d", bench_cycle);
    if (latency_read) $display("FIGURE latency_cycles %0d", latency_figure);
    if (expect_word.size() > 0) begin
      if (best_words < 32) begin
        fail($sformatf("only %0d words in a row, too few to measure samples_per_cycle", best_words));
      end else begin
        rate = 8.0 * best_words * dsp_period / (best_last - best_first + dac_period);
        $display("FIGURE samples_per_cycle %.3f", rate);
        if (rate < SAMPLES_PER_CYCLE * 0.99 || rate > SAMPLES_PER_CYCLE * 1.01)
          fail($sformatf("samples_per_cycle %.3f is not within 1%% of %.1f", rate, SAMPLES_PER_CYCLE));
      end
    end

    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  endtask

  initial begin : operations
    bit error, second_error;
    logic [31:0] data, second_data, stamp_in, stamp_out;
    wait (released);
    for (int index = 0; index < op_kind.size(); index++) begin
      while (bench_cycle < op_cycle[index]) @(negedge clk_dsp);
      case (op_kind[index])
        "W": begin
          ahb_transfer(1, op_a[index][15:0], 3'd2, op_b[index], error, data);
          if (error) fail({access_text(index), ": ERROR, expected OKAY"});
        end
        "WE": begin
          ahb_transfer(1, op_a[index][15:0], 3'd2, op_b[index], error, data);
          if (!error) fail({access_text(index), ": OKAY, expected ERROR"});
        end
        "R": begin
          ahb_transfer(0, op_a[index][15:0], 3'd2, 32'h0, error, data);
          if (error) fail({access_text(index), ": ERROR, expected OKAY"});
          else if ((data & op_c[index]) !== op_b[index])
            fail({access_text(index), $sformatf(": read %h, expected %h under mask %h", data, op_b[index], op_c[index])});
        end
        "RD": begin
          ahb_transfer(0, op_a[index][15:0], 3'd2, 32'h0, error, data);
          ahb_transfer(0, op_b[index][15:0], 3'd2, 32'h0, second_error, second_data);
          if (error || second_error) fail({access_text(index), ": ERROR, expected OKAY"});
          else if (((second_data - data) & op_d[index]) !== op_c[index])
            fail({access_text(index), $sformatf(": %h less %h is not %h under mask %h", second_data, data,
                                                op_c[index], op_d[index])});
        end
        "RE": begin
          ahb_transfer(0, op_a[index][15:0], 3'd2, 32'h0, error, data);
          if (!error) fail({access_text(index), ": OKAY, expected ERROR"});
        end
        "RS": begin
          ahb_transfer(0, op_a[index][15:0], op_b[index][2:0], 32'h0, error, data);
          if (!error) fail({access_text(index), $sformatf(": OKAY with HSIZE %0d, expected ERROR", op_b[index])});
        end
        "RESET": begin
          fork
            automatic string name = op_name[index];
            automatic real length = op_ns[index];
            pulse_reset(name, length);
          join_none
        end
        "LATENCY": begin
          ahb_transfer(0, ADDRESS_IN_STAMP, 3'd2, 32'h0, error, stamp_in);
          if (error) fail({access_text(index), ": IN_STAMP read got ERROR"});
          ahb_transfer(0, ADDRESS_OUT_STAMP, 3'd2, 32'h0, error, stamp_out);
          if (error) fail({access_text(index), ": OUT_STAMP read got ERROR"});
          latency_figure = int'(stamp_out - stamp_in);
          latency_read = 1;
          $display("BENCH cycle %0d: IN_STAMP %0d OUT_STAMP %0d latency %0d", bench_cycle, stamp_in, stamp_out,
                   latency_figure);
          if (latency_figure > LATENCY_LIMIT)
            fail($sformatf("latency %0d is above the limit of %0d", latency_figure, LATENCY_LIMIT));
          else if (latency_figure != LATENCY_CYCLES)
            fail($sformatf("latency %0d, the specification gives %0d", latency_figure, LATENCY_CYCLES));
        end
        "FLAGS": begin
          ahb_transfer(0, ADDRESS_FLAGS, 3'd2, 32'h0, error, data);
          if (error) fail({access_text(index), ": FLAGS read got ERROR"});
          else if ((data & op_b[index]) !== op_a[index])
            fail({access_text(index), $sformatf(": FLAGS %h, expected %h under mask %h", data, op_a[index], op_b[index])});
          ahb_transfer(1, ADDRESS_FLAGS, 3'd2, op_a[index], error, data);
          if (error) fail({access_text(index), ": FLAGS clear got ERROR"});
        end
        "PAIR": begin
          ahb_write_pair(op_a[index][15:0], op_b[index], op_c[index][15:0], op_d[index], error, second_error);
          if (error || second_error) fail({access_text(index), ": ERROR, expected OKAY"});
          reference_waits = data_waits;
          reference_measured = 1;
        end
        "MEET": meet(index);
        "RC": read_at_count(index);
        "RT": begin
          measure_reset_lag(index);
          $display("BENCH cycle %0d: an access is made at CYCLE_COUNT n when its address is taken n + (%0d) cycles after rst_dsp_n rose",
                   bench_cycle, reset_lag);
        end
        "END": finish_run();
        default: abort({"unknown operation ", op_kind[index]});
      endcase
    end
  end

  // AHB-LITE PROTOCOL
  tb_ahb_monitor u_ahb_monitor (
    .clk           (clk_fab),
    .check_enable  (released && rst_fab_n),
    .in_reset      (!rst_fab_n),
    .hsel          (ahb_hsel),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata)
  );
endmodule
