// =============================================================================
// scan_capture_tb.sv : four-state scan capture with unknown unloaded state
// =============================================================================

`timescale 1ns / 1ps

module scan_capture_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  CHAINS         = 16;
  localparam int  FLIT_BITS      = 48;
  localparam int  LINE_BITS      = 512;
  localparam int  MACRO_WORDS    = 128;
  localparam real RESET_NS       = 40.0;
  localparam int  CAPTURE_EDGES  = 2;
  localparam int  CAPTURE_PULSES = 2;
  localparam int  ERROR_LIMIT    = 20;
  localparam int  NAME_LIMIT     = 8;

  // Every period and input delay is a whole even number of picoseconds and
  // the line clock starts an odd number late, so no line edge meets another
  // edge or an input change, and no zero-delay race decides a capture. The
  // line period is 1 ps short of 1.125 GHz for this.
  localparam real SCAN_PERIOD    = 10.0;
  localparam real LINE_PERIOD    = 0.888;
  localparam real HOST_PERIOD    = 1.0;
  localparam real RING_PERIOD    = 4.0;
  localparam real LINE_OFFSET    = 0.111;
  localparam real INPUT_DELAY    = 1.25;

  // ===========================================================================
  // Block
  // ===========================================================================

  logic                 line_clk       = 1'b0;
  logic                 host_clk       = 1'b0;
  logic                 ring_clk       = 1'b0;
  logic                 scan_clk       = 1'b0;
  logic                 line_rst_n     = 1'b0;
  logic                 host_rst_n     = 1'b0;
  logic                 ring_rst_n     = 1'b0;
  logic [LINE_BITS-1:0] line_data      = '0;
  logic [7:0]           line_valid     = '0;
  logic                 ring_in_valid  = 1'b0;
  logic [FLIT_BITS-1:0] ring_in_data   = '0;
  logic [3:0]           ring_node_id   = '0;
  logic                 test_mode      = 1'b0;
  logic                 scan_en        = 1'b0;
  logic [CHAINS-1:0]    scan_in        = '0;
  wire  [CHAINS-1:0]    scan_out;

  lunette_dsk dut (
    .line_clk       (line_clk),
    .host_clk       (host_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .line_rst_n     (line_rst_n),
    .host_rst_n     (host_rst_n),
    .ring_rst_n     (ring_rst_n),
    .line_data      (line_data),
    .line_valid     (line_valid),
    .host_data      (),
    .host_valid     (),
    .host_lock      (),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   (ring_node_id),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    #(LINE_OFFSET);
    forever #(LINE_PERIOD / 2.0) line_clk = ~line_clk;
  end

  always #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Both passes of a pattern must capture at the same phase of the PLL
  // clocks, so pass B starts a whole number of common periods after pass A
  function automatic longint common_period_ps();
    longint periods [4];
    longint common;
    longint a;
    longint b;

    periods = '{longint'(SCAN_PERIOD * 1000.0), longint'(LINE_PERIOD * 1000.0),
                longint'(HOST_PERIOD * 1000.0), longint'(RING_PERIOD * 1000.0)};
    common = periods[0];
    foreach (periods[index]) begin
      a = common;
      b = periods[index];
      while (b != 0)
        {a, b} = {b, a % b};
      common = common / a * periods[index];
    end
    return common;
  endfunction

  // The host and ring clocks divide scan_clk, so only the line clock's
  // phase at the trigger changes
  realtime line_edge;

  always @(posedge line_clk) line_edge = $realtime;

  // Pulses at the clock muxes
  int line_pulses;
  int host_pulses;
  int ring_pulses;

  always @(posedge dut.\u_line_occ.u_mux.u_select .Y)  line_pulses++;
  always @(posedge dut.\u_host_occ.u_mux.u_select .Y)  host_pulses++;
  always @(posedge dut.\u_ring_clock_mux.u_select .Y)  ring_pulses++;

  // ===========================================================================
  // Reports
  // ===========================================================================

  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= ERROR_LIMIT)
      $error("%0.1f ns: %s", $realtime, message);
  endtask

  // ===========================================================================
  // Draws
  // ===========================================================================

  logic [63:0] draw_state;

  function automatic logic [63:0] mix(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [63:0] draw_word();
    draw_state += 64'h9e3779b97f4a7c15;
    return mix(draw_state);
  endfunction

  // Both passes of a pattern load the same bits
  logic [63:0] pattern_seed;

  function automatic logic load_bit(int pattern, int chain, int cycle);
    logic [63:0] value;
    value = mix(pattern_seed ^ (64'(pattern) << 40) ^ (64'(chain) << 24) ^ 64'(cycle));
    return value[17];
  endfunction

  // ===========================================================================
  // Chains
  // ===========================================================================

  int    length         [CHAINS];
  string register_name  [CHAINS][$];
  string register_group [CHAINS][$];
  int    longest        = 0;

  // One row per chain: chain, domain, length, first flop, last flop, inversions
  task automatic read_chains(string file_name);
    int    file;
    int    chain;
    int    size;
    int    inversions;
    int    rows;
    string line;
    string clock;
    string first;
    string last;
    bit    seen [CHAINS];

    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open chain report %s", file_name));
      return;
    end
    rows = 0;
    if (!$fgets(line, file) || line.substr(0, 4) != "chain")
      fail($sformatf("%s: no header line", file_name));
    while ($fgets(line, file)) begin
      if (line == "\n" || line == "")
        continue;
      if ($sscanf(line, "%d %s %d %s %s %d", chain, clock, size, first, last, inversions) != 6
          || chain < 0 || chain >= CHAINS || seen[chain] || size < 1) begin
        fail($sformatf("%s: unparsed row '%s'", file_name, line));
        continue;
      end
      seen[chain]   = 1'b1;
      length[chain] = size;
      longest       = (size > longest) ? size : longest;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      fail($sformatf("%s: %0d chains, expected %0d", file_name, rows, CHAINS));
  endtask

  // One row per register, in order from scan_in: chain, position, name, group
  task automatic read_order(string file_name);
    int    file;
    int    chain;
    int    position;
    string line;
    string name;
    string group;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open chain order %s", file_name));
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %s %s", chain, position, name, group) != 4
          || chain < 0 || chain >= CHAINS || position != register_name[chain].size()) begin
        fail($sformatf("%s: unparsed row '%s'", file_name, line));
        break;
      end
      register_name[chain].push_back(name);
      register_group[chain].push_back(group);
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (register_name[chain].size() != length[chain])
        fail($sformatf("%s: chain %0d has %0d registers, the report %0d",
                       file_name, chain, register_name[chain].size(), length[chain]));
  endtask

  // ===========================================================================
  // Registers outside the chains and macros
  // ===========================================================================

  `include "scan_registers.svh"

  // ===========================================================================
  // Patterns
  // ===========================================================================

  typedef enum {RESETS_HIGH, RESETS_LOW} pattern_class_t;

  pattern_class_t pattern_class;
  logic           line_reset_value;
  logic           host_reset_value;
  logic           ring_reset_value;
  string          reset_label;

  // Even patterns hold every reset high. Odd ones pull ring_rst_n low with
  // line_rst_n, host_rst_n or both.
  task automatic draw_pattern(int pattern);
    logic [63:0] value;

    value         = mix(pattern_seed ^ 64'h5ca9_0000_0000_0000 ^ 64'(pattern));
    pattern_class = pattern_class_t'(pattern % 2);
    if (pattern_class == RESETS_HIGH) begin
      {line_reset_value, host_reset_value, ring_reset_value} = 3'b111;
      reset_label = "high";
    end else begin
      case (value % 3)
        0: begin
          {line_reset_value, host_reset_value} = 2'b00;
          reset_label = "low: line host ring";
        end
        1: begin
          {line_reset_value, host_reset_value} = 2'b01;
          reset_label = "low: line ring";
        end
        default: begin
          {line_reset_value, host_reset_value} = 2'b10;
          reset_label = "low: host ring";
        end
      endcase
      ring_reset_value = 1'b0;
    end

    // Functional inputs, held through both passes
    for (int word = 0; word < LINE_BITS / 64; word++)
      line_data[word*64 +: 64] = draw_word();
    value         = draw_word();
    line_valid    = value[7:0];
    ring_in_valid = value[8];
    ring_node_id  = value[12:9];
    ring_in_data  = value[60:13];
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Bits of the current unload, and its unknown registers in unload order
  logic  unload_value   [string];
  string unload_unknown [$];

  // Loads one pattern and unloads the capture before it. The bit seen on
  // scan_out before shift edge n belongs to the register n places from the
  // chain's end. The load takes the last edges, after any extra ones.
  task automatic shift(int load_pattern, bit check, int extra);
    string name;

    unload_value.delete();
    unload_unknown.delete();
    for (int cycle = 0; cycle < longest + extra; cycle++) begin
      @(negedge scan_clk);
      #(INPUT_DELAY);
      if (cycle == 0) begin
        {line_rst_n, host_rst_n, ring_rst_n} = 3'b111;
        scan_en = 1'b1;
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < extra) ? 1'b0 : load_bit(load_pattern, chain, cycle - extra);

      #(INPUT_DELAY);
      if (check)
        for (int chain = 0; chain < CHAINS; chain++)
          if (cycle < length[chain]) begin
            name = register_name[chain][length[chain] - 1 - cycle];
            unload_value[name] = scan_out[chain];
            if ($isunknown(scan_out[chain]))
              unload_unknown.push_back(name);
          end
    end
  endtask

  // ===========================================================================
  // Capture
  // ===========================================================================

  bit      unknown_step = 1'b1;
  string   watched_before;
  string   watched_after;
  string   unloaded_unknown_after [$];
  string   watched_unknown_after  [$];
  realtime line_phase;

  function automatic void unknown_names(ref string names [$], ref logic values [$], ref string unknown [$]);
    unknown.delete();
    foreach (values[index])
      if ($isunknown(values[index]))
        unknown.push_back(names[index]);
  endfunction

  task automatic capture(bit macros_known);
    logic  values [$];
    string names  [$];

    @(negedge scan_clk);
    #(INPUT_DELAY);
    scan_en     = 1'b0;
    line_pulses = 0;
    host_pulses = 0;
    ring_pulses = 0;

    // Unknown state, before the resets so that a reset can clear it
    #(INPUT_DELAY);
    if (unknown_step)
      unloaded_unknown();
    if (macros_known)
      macro_known();
    else
      macro_unknown();

    #(INPUT_DELAY);
    line_rst_n = line_reset_value;
    host_rst_n = host_reset_value;
    ring_rst_n = ring_reset_value;
    #(INPUT_DELAY / 2.0);
    watched_before = watched_state();

    // Trigger edge, then the ring domain's further edges
    @(posedge scan_clk);
    line_phase = $realtime - line_edge;
    repeat (CAPTURE_EDGES - 1) @(posedge scan_clk);
    #(INPUT_DELAY);
    watched_after = watched_state();
    if (line_pulses != CAPTURE_PULSES || host_pulses != CAPTURE_PULSES || ring_pulses != CAPTURE_EDGES)
      fail($sformatf("capture with %0d line, %0d host and %0d ring pulses, expected %0d, %0d and %0d",
                     line_pulses, host_pulses, ring_pulses, CAPTURE_PULSES, CAPTURE_PULSES, CAPTURE_EDGES));

    unloaded_names(names);
    unloaded_values(values);
    unknown_names(names, values, unloaded_unknown_after);
    watched_names(names);
    watched_values(values);
    unknown_names(names, values, watched_unknown_after);
  endtask

  // ===========================================================================
  // Results
  // ===========================================================================

  int    shadow_patterns      [string];
  int    shadow_group         [string];
  int    other_patterns       [string];
  int    other_group          [string];
  int    other_group_patterns [string];
  int    class_patterns       [2];
  int    class_failed         [2];
  int    class_unloaded       [2];
  string group_of             [string];

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic string list_names(string names [$]);
    string text = "";
    foreach (names[index]) begin
      if (index == NAME_LIMIT) begin
        text = {text, $sformatf(" and %0d more", names.size() - NAME_LIMIT)};
        break;
      end
      text = {text, (index == 0) ? "" : ", ", names[index]};
    end
    return text;
  endfunction

  // Registers unknown in pass A alone form the shadow, and every register
  // unknown in pass B is a failure. A register known in both passes must
  // unload the same bit, or the passes were not the same capture.
  task automatic compare_passes(int pattern, logic first [string], realtime first_phase);
    string shadow  [$];
    string changed [$];
    bit    groups  [string];

    foreach (first[name])
      if ($isunknown(first[name]) && !$isunknown(unload_value[name]))
        shadow.push_back(name);
      else if (!$isunknown(first[name]) && !$isunknown(unload_value[name]) && first[name] !== unload_value[name])
        changed.push_back(name);

    foreach (shadow[index]) begin
      if (!shadow_patterns.exists(shadow[index]))
        shadow_group[group_of[shadow[index]]]++;
      shadow_patterns[shadow[index]]++;
    end
    foreach (unload_unknown[index]) begin
      if (!other_patterns.exists(unload_unknown[index]))
        other_group[group_of[unload_unknown[index]]]++;
      other_patterns[unload_unknown[index]]++;
      groups[group_of[unload_unknown[index]]] = 1'b1;
    end
    foreach (groups[group])
      other_group_patterns[group]++;
    if (unloaded_unknown_after.size() > 0)
      class_unloaded[pattern_class]++;

    $display("pattern %3d  resets %s  line phase %0.3f ns  unknown in unload: shadow %4d, other %4d, unloaded %2d",
             pattern, padded(reset_label, 20), line_phase, shadow.size(), unload_unknown.size(),
             unloaded_unknown_after.size());
    $display("  %s before capture:%s", WATCHED, watched_before);
    $display("  %s after capture: %s", WATCHED, watched_after);

    if (line_phase - first_phase > 0.0005 || first_phase - line_phase > 0.0005)
      fail($sformatf("pattern %0d: pass B captured %0.3f ns after a line edge, pass A %0.3f ns",
                     pattern, line_phase, first_phase));
    if (changed.size() > 0)
      fail($sformatf("pattern %0d: %0d registers unload other bits in pass B: %s",
                     pattern, changed.size(), list_names(changed)));
    if (unload_unknown.size() > 0) begin
      class_failed[pattern_class]++;
      fail($sformatf("pattern %0d: %0d registers unload unknown outside the macro shadow: %s",
                     pattern, unload_unknown.size(), list_names(unload_unknown)));
      $display("  unknown after capture in %s: %s", WATCHED, list_names(watched_unknown_after));
      if (unloaded_unknown_after.size() > 0)
        $display("  unknown after capture, loaded by no chain: %s", list_names(unloaded_unknown_after));
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    string   chains_file;
    string   order_file;
    int      patterns;
    int      seed;
    int      expected_shadow;
    int      unknown_setting;
    int      alignment;
    int      repeat_extra;
    string   names [$];
    logic    first [string];
    realtime first_phase;

    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 64;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("unknown=%d", unknown_setting))
      unknown_step = unknown_setting != 0;
    if (!$value$plusargs("shadow=%d", expected_shadow)) begin
      fail("no +shadow=N given");
      expected_shadow = -1;
    end
    if (!$value$plusargs("chains=%s", chains_file))
      fail("no +chains=FILE given");
    else
      read_chains(chains_file);
    if (!$value$plusargs("order=%s", order_file))
      fail("no +order=FILE given");
    else if (failures == 0)
      read_order(order_file);
    if (patterns < 2)
      fail($sformatf("%0d patterns, two classes need at least 2", patterns));
    if (failures > 0)
      $fatal(1, "scan_capture_tb: FAIL, %0d errors", failures);

    pattern_seed = mix(64'(seed) * 64'hd6e8feb86659fd93);
    draw_state   = pattern_seed;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < register_name[chain].size(); position++)
        group_of[register_name[chain][position]] = register_group[chain][position];

    // Pass B repeats pass A a whole number of common clock periods later
    alignment    = int'(common_period_ps() / longint'(SCAN_PERIOD * 1000.0));
    repeat_extra = (alignment - (longest + CAPTURE_EDGES) % alignment) % alignment;

    unloaded_names(names);
    $display("scan_capture_tb: %0d patterns, seed %0d, %0d chains of at most %0d registers",
             patterns, seed, CHAINS, longest);
    $display("loaded by no chain: %0d registers%s", UNLOADED_COUNT,
             unknown_step ? ", set unknown before every capture" : ", not set unknown (step skipped)");
    foreach (names[index])
      $display("  %s", names[index]);
    $display("macros: %0d, words and read register unknown in pass A, drawn in pass B", MACRO_COUNT);
    $display("pass B follows pass A after %0d scan_clk cycles", longest + repeat_extra + CAPTURE_EDGES);

    // Functional reset, then test mode
    {line_rst_n, host_rst_n, ring_rst_n} = 3'b000;
    #(RESET_NS);
    @(negedge scan_clk);
    #(INPUT_DELAY);
    {line_rst_n, host_rst_n, ring_rst_n} = 3'b111;
    repeat (2) @(negedge scan_clk);
    #(INPUT_DELAY);
    test_mode = 1'b1;
    repeat (2) @(negedge scan_clk);

    // Pass A sees the macros as the pattern generator does, pass B with words
    // drawn. Each pattern starts at another phase of the line clock.
    shift(0, 1'b0, 0);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      draw_pattern(pattern);
      class_patterns[pattern_class]++;

      capture(1'b0);
      shift(pattern, 1'b1, repeat_extra);
      first       = unload_value;
      first_phase = line_phase;

      capture(1'b1);
      shift((pattern + 1 < patterns) ? pattern + 1 : pattern, 1'b1, int'(mix(pattern_seed ^ 64'(pattern)) % alignment));
      compare_passes(pattern, first, first_phase);
    end

    // Other unknowns
    if (other_patterns.size() > 0) begin
      $display("other unknowns: %0d registers in %0d groups", other_patterns.size(), other_group.size());
      $display("  %s registers  patterns", padded("group", 48));
      foreach (other_group[group])
        $display("  %s %9d  %8d", padded(group, 48), other_group[group], other_group_patterns[group]);
    end

    // Classes
    $display("class        patterns  with other unknowns  with unloaded registers unknown");
    $display("resets high  %8d  %19d  %31d", class_patterns[RESETS_HIGH], class_failed[RESETS_HIGH],
             class_unloaded[RESETS_HIGH]);
    $display("resets low   %8d  %19d  %31d", class_patterns[RESETS_LOW], class_failed[RESETS_LOW],
             class_unloaded[RESETS_LOW]);

    // Shadow
    $display("macro shadow: %0d registers unload unknown only through macro read data", shadow_patterns.size());
    foreach (shadow_group[group])
      $display("  %s %5d", padded(group, 48), shadow_group[group]);
    if (shadow_patterns.size() != expected_shadow)
      fail($sformatf("macro shadow of %0d registers, expected %0d", shadow_patterns.size(), expected_shadow));

    if (failures == 0 && unknown_step) begin
      $display("scan_capture_tb: PASS");
      $finish;
    end
    if (failures == 0)
      $fatal(1, "scan_capture_tb: no verdict, the unknown step was skipped");
    $fatal(1, "scan_capture_tb: FAIL, %0d errors", failures);
  end

  // Watchdog, from the shifts that the patterns need
  initial begin
    int patterns;
    wait (longest > 0);
    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 64;
    #((2.0 * patterns + 2.0) * (longest + 2.0 * common_period_ps() / 1000.0 / SCAN_PERIOD + CAPTURE_EDGES)
      * SCAN_PERIOD + 10.0 * RESET_NS);
    $fatal(1, "scan_capture_tb: FAIL, time-out at %0.1f ns", $realtime);
  end

endmodule
