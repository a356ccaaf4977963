`timescale 1ns/1ps

module pattern_replay_tb;

  `include "replay_design.svh"
  `include "replay_faults.svh"

  // waveform tables
  localparam real SHIFT_PERIOD = 40.0;
  localparam real SHIFT_RISE = 20.0;
  localparam real SHIFT_FALL = 30.0;
  localparam real SHIFT_STROBE = 15.0;
  localparam real CAPTURE_PERIOD = 8.0;
  localparam real CAPTURE_RISE = 4.0;
  localparam real CAPTURE_FALL = 6.0;
  localparam real CAPTURE_STROBE = 3.0;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_RISE = 20.0;
  localparam real RING_FALL = 30.0;
  localparam real RING_STROBE = 15.0;
  localparam real RESET_PERIOD = 40.0;
  localparam real RESET_FALL = 10.0;
  localparam real RESET_RISE = 30.0;
  localparam real TAP_PERIOD = 50.0;
  localparam real TAP_STROBE = 20.0;
  localparam real TAP_RISE = 25.0;

  string pattern_path;
  string tap_path;
  string place_path;
  string mode = "replay";
  int    report_limit = 20;
  int    fault_first = 0;
  int    fault_last = -1;
  int    fault_step = 1;
  int    fault_single = -1;

  int errors = 0;
  int file;
  int line_number = 0;
  string line;

  // $error gives the non-zero exit, and the verdict stays the last line
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 64) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic stop(input string message);
    fail(message);
    finish_run();
  endtask

  // pin lookup
  int pin_index [string];
  int clk_pin = -1;
  int ring_clk_pin = -1;
  int tck_pin = -1;
  int rst_pin = -1;
  int ring_rst_pin = -1;
  int scan_en_pin = -1;

  function automatic int find_pin(input string name);
    return pin_index.exists(name) ? pin_index[name] : -1;
  endfunction

  task automatic drive(input int index, input logic value);
    if (index >= 0) begin
      drive_pin(index, value);
    end
  endtask

  // place names for the messages
  string place_name [CHAIN_COUNT][CHAIN_LONGEST];
  string held_name [HELD_COUNT];

  task automatic read_places();
    int    places;
    int    chain;
    int    place;
    string name;
    string first;
    places = $fopen(place_path, "r");
    if (places == 0) begin
      stop($sformatf("cannot open %s", place_path));
    end
    while ($fgets(line, places)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%s %d %s", first, place, name) != 3) begin
        stop($sformatf("%s: cannot read '%s'", place_path, line));
      end
      if (first == "held") begin
        held_name[place] = name;
      end else begin
        chain = first.atoi();
        place_name[chain][place] = name;
      end
    end
    $fclose(places);
  endtask

  // pattern file
  string set_name;
  int    input_count;
  int    output_count;
  int    input_pin [$];
  int    output_pin [$];
  int    record_number;
  string record_kind;
  string record_pi;
  string record_po;
  string record_load [CHAIN_COUNT];
  string record_unload [CHAIN_COUNT];
  int    expected_number = 0;

  function automatic bit next_line(output string words);
    while ($fgets(words, file)) begin
      line_number++;
      if (words.len() > 0 && words[words.len() - 1] == "\n") begin
        words = words.substr(0, words.len() - 2);
      end
      if (words.len() > 0 && words[words.len() - 1] == 8'd13) begin
        words = words.substr(0, words.len() - 2);
      end
      if (words.len() == 0 || words[0] == "#") begin
        continue;
      end
      return 1;
    end
    return 0;
  endfunction

  task automatic expect_line(output string words);
    if (!next_line(words)) begin
      stop($sformatf("%s ends early after line %0d", pattern_path, line_number));
    end
  endtask

  task automatic bad_line(input string text);
    stop($sformatf("%s:%0d: cannot read '%s'", pattern_path, line_number, text));
  endtask

  function automatic bit only_chars(input string text, input string allowed);
    for (int index = 0; index < text.len(); index++) begin
      bit found = 0;
      for (int choice = 0; choice < allowed.len(); choice++) begin
        found |= (text[index] == allowed[choice]);
      end
      if (!found) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic read_header();
    string words;
    string keyword;
    string value;
    string name;
    string scan_in;
    string scan_out;
    int    number;
    int    length;
    bit    listed [PIN_COUNT];
    file = $fopen(pattern_path, "r");
    if (file == 0) begin
      stop($sformatf("cannot open %s", pattern_path));
    end
    expect_line(words);
    if ($sscanf(words, "%s %d", keyword, number) != 2 || keyword != "patterns" || number != 1) begin
      bad_line(words);
    end
    expect_line(words);
    if ($sscanf(words, "%s %s", keyword, value) != 2 || keyword != "design") begin
      bad_line(words);
    end
    if (value != DESIGN) begin
      stop($sformatf("%s is for %s, the bench is built for %s", pattern_path, value, DESIGN));
    end
    expect_line(words);
    if ($sscanf(words, "%s %s", keyword, set_name) != 2 || keyword != "set" || !(set_name inside {"stuck-at", "transition"})) begin
      bad_line(words);
    end
    expect_line(words);
    if ($sscanf(words, "%s %d", keyword, number) != 2 || keyword != "seed") begin
      bad_line(words);
    end

    expect_line(words);
    if ($sscanf(words, "%s %d", keyword, input_count) != 2 || keyword != "inputs") begin
      bad_line(words);
    end
    for (int index = 0; index < input_count; index++) begin
      expect_line(words);
      if ($sscanf(words, "%s %s", keyword, name) != 2 || keyword != "input") begin
        bad_line(words);
      end
      number = find_pin(name);
      if (number < 0 || !PIN_INPUT[number] || name inside {"clk", "ring_clk", "tck"}) begin
        stop($sformatf("%s:%0d: %s is no data input of %s", pattern_path, line_number, name, DESIGN));
      end
      if (listed[number]) begin
        stop($sformatf("%s:%0d: %s is listed twice", pattern_path, line_number, name));
      end
      listed[number] = 1;
      input_pin.push_back(number);
    end
    for (int index = 0; index < PIN_COUNT; index++) begin
      if (PIN_INPUT[index] && !listed[index] && !(PIN_NAME[index] inside {"clk", "ring_clk", "tck"})) begin
        stop($sformatf("%s: input %s is not listed", pattern_path, PIN_NAME[index]));
      end
    end

    expect_line(words);
    if ($sscanf(words, "%s %d", keyword, output_count) != 2 || keyword != "outputs") begin
      bad_line(words);
    end
    for (int index = 0; index < output_count; index++) begin
      expect_line(words);
      if ($sscanf(words, "%s %s", keyword, name) != 2 || keyword != "output") begin
        bad_line(words);
      end
      number = find_pin(name);
      if (number < 0 || PIN_INPUT[number]) begin
        stop($sformatf("%s:%0d: %s is no output of %s", pattern_path, line_number, name, DESIGN));
      end
      if (listed[number]) begin
        stop($sformatf("%s:%0d: %s is listed twice", pattern_path, line_number, name));
      end
      listed[number] = 1;
      output_pin.push_back(number);
    end

    expect_line(words);
    if ($sscanf(words, "%s %d", keyword, number) != 2 || keyword != "chains" || number != CHAIN_COUNT) begin
      stop($sformatf("%s:%0d: expected 'chains %0d', read '%s'", pattern_path, line_number, CHAIN_COUNT, words));
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      expect_line(words);
      if ($sscanf(words, "%s %d %s %s %d", keyword, number, scan_in, scan_out, length) != 5 || keyword != "chain") begin
        bad_line(words);
      end
      if (number != chain || scan_in != CHAIN_SCAN_IN[chain] || scan_out != CHAIN_SCAN_OUT[chain]
          || length != CHAIN_LENGTH[chain]) begin
        stop($sformatf("%s:%0d: '%s' differs from the chain definition (chain %0d %s %s %0d)", pattern_path,
                       line_number, words, chain, CHAIN_SCAN_IN[chain], CHAIN_SCAN_OUT[chain], CHAIN_LENGTH[chain]));
      end
    end
  endtask

  // one pattern into the record, 0 at the end of the file
  task automatic read_record(output bit found);
    string words;
    string keyword;
    string text;
    int    number;
    bit    loaded [CHAIN_COUNT];
    bit    unloaded [CHAIN_COUNT];
    found = 0;
    if (!next_line(words)) begin
      return;
    end
    if ($sscanf(words, "%s %d %s", keyword, record_number, record_kind) != 3 || keyword != "pattern") begin
      bad_line(words);
    end
    if (record_number != expected_number) begin
      stop($sformatf("%s:%0d: pattern %0d, expected %0d", pattern_path, line_number, record_number, expected_number));
    end
    if (!(record_kind inside {"chain", "clk", "ring_clk", "reset"})
        || (record_kind == "ring_clk" && ring_clk_pin < 0) || (record_kind == "reset" && set_name == "transition")) begin
      stop($sformatf("%s:%0d: kind %s in a %s set of %s", pattern_path, line_number, record_kind, set_name, DESIGN));
    end
    expected_number++;
    record_pi = "";
    record_po = "";
    forever begin
      expect_line(words);
      if ($sscanf(words, "%s", keyword) != 1) begin
        bad_line(words);
      end
      if (keyword == "end") begin
        break;
      end
      if (keyword == "pi" || keyword == "po") begin
        if ($sscanf(words, "%s %s", keyword, text) != 2) begin
          text = "";
        end
        if (keyword == "pi" && (record_pi != "" || text.len() != input_count || !only_chars(text, "01"))) begin
          bad_line(words);
        end
        if (keyword == "po" && (record_po != "" || text.len() != output_count || !only_chars(text, "01X"))) begin
          bad_line(words);
        end
        if (keyword == "pi") begin
          record_pi = text;
        end else begin
          record_po = text;
        end
      end else if (keyword == "load" || keyword == "unload") begin
        if ($sscanf(words, "%s %d %s", keyword, number, text) != 3 || number < 0 || number >= CHAIN_COUNT
            || text.len() != CHAIN_LENGTH[number]) begin
          bad_line(words);
        end
        if (keyword == "load") begin
          if (loaded[number] || !only_chars(text, "01")) begin
            bad_line(words);
          end
          loaded[number] = 1;
          record_load[number] = text;
        end else begin
          if (unloaded[number] || !only_chars(text, "01X")) begin
            bad_line(words);
          end
          unloaded[number] = 1;
          record_unload[number] = text;
        end
      end else begin
        bad_line(words);
      end
    end
    if ((input_count > 0 && record_pi == "") || (output_count > 0 && record_po == "")) begin
      stop($sformatf("%s:%0d: pattern %0d lacks its pi or po line", pattern_path, line_number, record_number));
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!loaded[chain] || !unloaded[chain]) begin
        stop($sformatf("%s:%0d: pattern %0d lacks the load or unload of chain %0d", pattern_path, line_number,
                       record_number, chain));
      end
    end
    found = 1;
  endtask

  // tap set-up, one pattern line a tck cycle
  task automatic tap_setup();
    int    patterns;
    int    number;
    int    cycles;
    string text;
    logic  [5:0] pins;
    byte   expected;
    string state;
    logic  tdo;
    patterns = $fopen(tap_path, "r");
    if (patterns == 0) begin
      stop($sformatf("cannot open %s", tap_path));
    end
    number = 0;
    cycles = 0;
    while ($fgets(text, patterns)) begin
      number++;
      if (text.len() > 0 && text[text.len() - 1] == "\n") begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() == 0 || text[0] == "#") begin
        continue;
      end
      if ($sscanf(text, "%b %b %b %b %b %b %c %s", pins[5], pins[4], pins[3], pins[2], pins[1], pins[0],
                  expected, state) != 8 || $isunknown(pins) || !(expected inside {"H", "L", "X"})) begin
        stop($sformatf("%s:%0d: cannot read '%s'", tap_path, number, text));
      end
      drive(find_pin("trst_n"), pins[5]);
      drive(rst_pin, pins[4]);
      drive(ring_rst_pin, pins[3]);
      drive(scan_en_pin, pins[2]);
      drive(find_pin("tms"), pins[1]);
      drive(find_pin("tdi"), pins[0]);
      #(TAP_STROBE);
      tdo = pin_value(find_pin("tdo"));
      if ((expected == "H" && tdo !== 1'b1) || (expected == "L" && tdo !== 1'b0)) begin
        fail($sformatf("%s:%0d: tdo %b, expected %c in %s", tap_path, number, tdo, expected, state));
      end
      #(TAP_RISE - TAP_STROBE);
      drive(tck_pin, 1'b1);
      #(TAP_PERIOD - TAP_RISE);
      drive(tck_pin, 1'b0);
      cycles++;
    end
    $fclose(patterns);
    if (cycles == 0) begin
      stop($sformatf("%s holds no cycle", tap_path));
    end
  endtask

  // counts
  longint bits_compared = 0;
  longint mismatches = 0;
  longint load_errors = 0;
  longint held_changes = 0;
  int     patterns_replayed = 0;
  int     kind_count [string];
  bit     quiet = 0;
  longint pattern_mismatches;

  task automatic mismatch(input string message);
    mismatches++;
    pattern_mismatches++;
    if (!quiet && mismatches <= report_limit) begin
      $display("MISMATCH %s", message);
    end
  endtask

  // fault hooks, a stuck value from before the load or, for a transition fault, from the launch to the capture
  int   active_fault = -1;
  bit   fault_stuck_on = 0;
  logic site_before;
  logic site_after;

  task automatic before_launch();
    if (active_fault >= 0 && FAULT_TRANSITION[active_fault]) begin
      site_before = fault_site(active_fault);
    end
  endtask

  task automatic after_launch();
    if (active_fault >= 0 && FAULT_TRANSITION[active_fault]) begin
      site_after = fault_site(active_fault);
      fault_force(active_fault);
    end
  endtask

  task automatic after_capture();
    if (active_fault >= 0 && FAULT_TRANSITION[active_fault]) begin
      fault_release(active_fault);
    end
  endtask

  task automatic apply_inputs(input bit shifting);
    for (int index = 0; index < input_count; index++) begin
      drive_pin(input_pin[index], record_pi[index] == "1");
    end
    if (shifting) begin
      drive(scan_en_pin, 1'b1);
    end
  endtask

  // every flop takes its bit through its scan input at one shift edge with every clock gate open
  task automatic direct_load();
    logic [HELD_COUNT-1:0] held_before;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      load_bits[chain] = '0;
      for (int place = 0; place < CHAIN_LENGTH[chain]; place++) begin
        load_bits[chain][place] = (record_load[chain][place] == "1");
      end
    end
    set_load();
    apply_inputs(1'b1);
    sample_held();
    held_before = held_state;
    load_enable = 1'b1;
    #(SHIFT_RISE);
    drive(clk_pin, 1'b1);
    drive(ring_clk_pin, 1'b1);
    #(SHIFT_FALL - SHIFT_RISE);
    drive(clk_pin, 1'b0);
    drive(ring_clk_pin, 1'b0);
    #1;
    load_enable = 1'b0;
    #(SHIFT_PERIOD - SHIFT_FALL - 1);

    if (quiet) begin
      return;
    end
    sample_chains();
    sample_held();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int place = 0; place < CHAIN_LENGTH[chain]; place++) begin
        if (chain_state[chain][place] !== load_bits[chain][place]) begin
          load_errors++;
          if (load_errors <= 8) begin
            fail($sformatf("pattern %0d: chain %0d place %0d (%s) holds %b after the direct load of %b",
                           record_number, chain, place, place_name[chain][place], chain_state[chain][place],
                           load_bits[chain][place]));
          end
        end
      end
    end
    check_held(held_before, "direct load");
  endtask

  task automatic check_held(input logic [HELD_COUNT-1:0] held_before, input string step);
    sample_held();
    for (int index = 0; index < HELD_COUNT; index++) begin
      if (held_state[index] !== held_before[index]) begin
        held_changes++;
        if (held_changes <= 8) begin
          fail($sformatf("pattern %0d: %s changed from %b to %b in the %s", record_number, held_name[index],
                         held_before[index], held_state[index], step));
        end
      end
    end
  endtask

  task automatic strobe_outputs();
    logic value;
    for (int index = 0; index < output_count; index++) begin
      if (record_po[index] == "X") begin
        continue;
      end
      value = pin_value(output_pin[index]);
      bits_compared++;
      if (value !== (record_po[index] == "1")) begin
        mismatch($sformatf("pattern %0d: output %s is %b, expected %c", record_number, PIN_NAME[output_pin[index]],
                           value, record_po[index]));
      end
    end
  endtask

  task automatic pulse(input int pin, input real rise, input real fall, input real period, input bit launch,
                       input bit capture);
    #(rise - 0.5);
    if (launch) begin
      before_launch();
    end
    #0.5;
    drive(pin, 1'b1);
    #0.5;
    if (launch) begin
      after_launch();
    end
    #(fall - rise - 0.5);
    drive(pin, 1'b0);
    // a transition fault is released once the capture pulse has ended, so that on a clock pin the
    // release makes no late edge and the pulse is lost at that pin, as the ATPG program models it
    if (capture) begin
      #0.5;
      after_capture();
      #(period - fall - 0.5);
    end else begin
      #(period - fall);
    end
  endtask

  // strobe cycle without a pulse, then the capture of the pattern's kind
  task automatic capture();
    int pulses;
    pulses = (set_name == "transition") ? 2 : 1;
    apply_inputs(1'b0);
    if (record_kind == "ring_clk") begin
      #(RING_STROBE);
      strobe_outputs();
      #(RING_PERIOD - RING_STROBE);
      for (int index = 0; index < pulses; index++) begin
        pulse(ring_clk_pin, RING_RISE, RING_FALL, RING_PERIOD, pulses == 2 && index == 0, pulses == 2 && index == 1);
      end
    end else begin
      #(CAPTURE_STROBE);
      strobe_outputs();
      #(CAPTURE_PERIOD - CAPTURE_STROBE);
      if (record_kind == "clk") begin
        for (int index = 0; index < pulses; index++) begin
          pulse(clk_pin, CAPTURE_RISE, CAPTURE_FALL, CAPTURE_PERIOD, pulses == 2 && index == 0,
                pulses == 2 && index == 1);
        end
      end else begin
        #(RESET_FALL);
        drive(rst_pin, 1'b0);
        drive(ring_rst_pin, 1'b0);
        #(RESET_RISE - RESET_FALL);
        drive(rst_pin, 1'b1);
        drive(ring_rst_pin, 1'b1);
        #(RESET_PERIOD - RESET_RISE);
      end
    end
  endtask

  task automatic compare_unload();
    byte expected;
    sample_chains();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int place = 0; place < CHAIN_LENGTH[chain]; place++) begin
        expected = record_unload[chain][place];
        if (expected == "X") begin
          continue;
        end
        bits_compared++;
        if (chain_state[chain][place] !== (expected == "1")) begin
          mismatch($sformatf("pattern %0d: chain %0d place %0d (%s) is %b, expected %c", record_number, chain, place,
                             place_name[chain][place], chain_state[chain][place], expected));
        end
      end
    end
  endtask

  // the chain test shifts through the scan ports as the tester does, since its faults lie on the shift path
  int scan_in_pin [CHAIN_COUNT];
  int scan_out_pin [CHAIN_COUNT];

  task automatic shift_edge(input real elapsed);
    #(SHIFT_RISE - elapsed);
    drive(clk_pin, 1'b1);
    drive(ring_clk_pin, 1'b1);
    #(SHIFT_FALL - SHIFT_RISE);
    drive(clk_pin, 1'b0);
    drive(ring_clk_pin, 1'b0);
    #(SHIFT_PERIOD - SHIFT_FALL);
  endtask

  task automatic serial_chain_test();
    int   bit_place;
    int   place;
    logic value;
    logic [HELD_COUNT-1:0] held_before;
    apply_inputs(1'b1);
    sample_held();
    held_before = held_state;
    for (int shift = 1; shift <= CHAIN_LONGEST; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        bit_place = CHAIN_LONGEST - shift;
        drive_pin(scan_in_pin[chain], bit_place < CHAIN_LENGTH[chain] && record_load[chain][bit_place] == "1");
      end
      shift_edge(0.0);
    end

    // the shifted load must leave every flop as the direct load would, and the held cells alone
    if (!quiet) begin
      check_held(held_before, "shifted load");
      sample_chains();
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        for (int place = 0; place < CHAIN_LENGTH[chain]; place++) begin
          if (chain_state[chain][place] !== (record_load[chain][place] == "1")) begin
            load_errors++;
            if (load_errors <= 8) begin
              fail($sformatf("pattern %0d: chain %0d place %0d (%s) holds %b after the shifted load of %c",
                             record_number, chain, place, place_name[chain][place], chain_state[chain][place],
                             record_load[chain][place]));
            end
          end
        end
      end
    end

    for (int shift = 1; shift <= CHAIN_LONGEST; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        drive_pin(scan_in_pin[chain], 1'b0);
      end
      #(SHIFT_STROBE);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        place = CHAIN_LENGTH[chain] - shift;
        if (place < 0 || record_unload[chain][place] == "X") begin
          continue;
        end
        value = pin_value(scan_out_pin[chain]);
        bits_compared++;
        if (value !== (record_unload[chain][place] == "1")) begin
          mismatch($sformatf("pattern %0d: chain %0d place %0d (%s) is %b, expected %c, shifted out at %s",
                             record_number, chain, place, place_name[chain][place], value,
                             record_unload[chain][place], CHAIN_SCAN_OUT[chain]));
        end
      end
      shift_edge(SHIFT_STROBE);
    end
  endtask

  task automatic replay_record();
    pattern_mismatches = 0;
    if (active_fault >= 0 && !FAULT_TRANSITION[active_fault] && !fault_stuck_on) begin
      fault_force(active_fault);
    end
    if (record_kind == "chain") begin
      serial_chain_test();
    end else begin
      direct_load();
      capture();
      compare_unload();
    end
    if (active_fault >= 0 && !FAULT_TRANSITION[active_fault] && !fault_stuck_on) begin
      fault_release(active_fault);
    end
    patterns_replayed++;
    if (!kind_count.exists(record_kind)) begin
      kind_count[record_kind] = 0;
    end
    kind_count[record_kind]++;
  endtask

  task automatic setup();
    connect_load();
    for (int index = 0; index < PIN_COUNT; index++) begin
      pin_index[PIN_NAME[index]] = index;
      if (PIN_INPUT[index]) begin
        drive_pin(index, 1'b0);
      end
    end
    clk_pin = find_pin("clk");
    ring_clk_pin = find_pin("ring_clk");
    tck_pin = find_pin("tck");
    rst_pin = find_pin("rst_n");
    ring_rst_pin = find_pin("ring_rst_n");
    scan_en_pin = find_pin("scan_en");
    if (clk_pin < 0 || rst_pin < 0 || scan_en_pin < 0) begin
      stop($sformatf("%s lacks clk, rst_n or scan_en", DESIGN));
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in_pin[chain] = find_pin(CHAIN_SCAN_IN[chain]);
      scan_out_pin[chain] = find_pin(CHAIN_SCAN_OUT[chain]);
      if (scan_in_pin[chain] < 0 || scan_out_pin[chain] < 0) begin
        stop($sformatf("chain %0d: %s has no port %s or %s", chain, DESIGN, CHAIN_SCAN_IN[chain], CHAIN_SCAN_OUT[chain]));
      end
    end
    drive(rst_pin, 1'b1);
    drive(ring_rst_pin, 1'b1);
    drive(find_pin("trst_n"), 1'b1);
    #10;
  endtask

  // scan mode through the tap, where the design has one
  task automatic enter_scan();
    if (tck_pin < 0) begin
      return;
    end
    if (tap_path == "") begin
      stop($sformatf("%s has a TAP and needs +tap=", DESIGN));
    end
    tap_setup();
  endtask

  task automatic print_counts();
    $display("FIGURE patterns %0d", patterns_replayed);
    foreach (kind_count[kind]) begin
      $display("FIGURE patterns_%s %0d", kind, kind_count[kind]);
    end
    $display("FIGURE bits_compared %0d", bits_compared);
    $display("FIGURE mismatches %0d", mismatches);
    $display("FIGURE load_errors %0d", load_errors);
    $display("FIGURE held_changes %0d", held_changes);
  endtask

  // every pattern of the file
  task automatic replay_all();
    bit found;
    forever begin
      read_record(found);
      if (!found) begin
        break;
      end
      replay_record();
      if (patterns_replayed % 1000 == 0) begin
        $display("%0d patterns, %0d mismatches", patterns_replayed, mismatches);
      end
    end
    if (patterns_replayed == 0) begin
      fail($sformatf("%s holds no pattern", pattern_path));
    end
    print_counts();
    if (mismatches > 0) begin
      fail($sformatf("%0d mismatches in %0d patterns", mismatches, patterns_replayed));
    end
  endtask

  // each sampled fault with the pattern that is said to detect it, which must then fail
  task automatic detect_faults();
    bit found;
    int caught = 0;
    int missed = 0;
    int tried = 0;
    int next_fault;
    if (fault_last < 0 || fault_last >= FAULT_COUNT) begin
      fault_last = FAULT_COUNT - 1;
    end
    if (fault_step < 1) begin
      stop($sformatf("+fault_step=%0d", fault_step));
    end
    for (int index = fault_first; index <= fault_last; index += fault_step) begin
      if (FAULT_PATTERN[index] < 0) begin
        stop($sformatf("fault %0d (%s) names no pattern", index, FAULT_NAME[index]));
      end
      if (index > fault_first && FAULT_PATTERN[index] < FAULT_PATTERN[index - fault_step]) begin
        stop("the fault sample is not in pattern order");
      end
    end
    next_fault = fault_first;
    while (next_fault <= fault_last) begin
      read_record(found);
      if (!found) begin
        stop($sformatf("%s ends before pattern %0d of fault %s", pattern_path, FAULT_PATTERN[next_fault],
                       FAULT_NAME[next_fault]));
      end
      if (record_number != FAULT_PATTERN[next_fault]) begin
        continue;
      end

      // the fault-free replay must pass first, or a mismatch would prove nothing
      quiet = 0;
      active_fault = -1;
      replay_record();
      if (pattern_mismatches > 0) begin
        fail($sformatf("pattern %0d fails without a fault, so its faults are not judged", record_number));
      end
      quiet = 1;
      while (next_fault <= fault_last && FAULT_PATTERN[next_fault] == record_number) begin
        active_fault = next_fault;
        site_before = 1'bx;
        site_after = 1'bx;
        replay_record();
        active_fault = -1;
        tried++;
        if (pattern_mismatches > 0) begin
          caught++;
          $display("caught %s by pattern %0d, %0d mismatches", FAULT_NAME[next_fault], record_number,
                   pattern_mismatches);
        end else begin
          missed++;
          fail($sformatf("MISSED %s by pattern %0d%s", FAULT_NAME[next_fault], record_number,
                         FAULT_TRANSITION[next_fault] ? $sformatf(", site %b before the launch and %b after it",
                                                                  site_before, site_after) : ""));
        end
        next_fault += fault_step;

        // a fault on the tap's inputs can leave it out of scan mode
        enter_scan();
      end
      quiet = 0;
    end
    mismatches = 0;
    $display("FIGURE faults_sampled %0d", tried);
    $display("FIGURE faults_caught %0d", caught);
    $display("FIGURE faults_missed %0d", missed);
    if (tried == 0) begin
      fail("no fault was injected");
    end
  endtask

  // a fault called redundant must leave every pattern passing
  task automatic redundant_fault();
    if (fault_single < 0) begin
      fault_single = fault_first;
    end
    if (fault_single < 0 || fault_single >= FAULT_COUNT) begin
      stop($sformatf("+fault=%0d is outside the sample of %0d", fault_single, FAULT_COUNT));
    end
    active_fault = fault_single;
    if (!FAULT_TRANSITION[active_fault]) begin
      fault_force(active_fault);
      fault_stuck_on = 1;
    end
    $display("fault %s held through every pattern", FAULT_NAME[active_fault]);
    replay_all();
    $display("FIGURE redundant_fault_mismatches %0d", mismatches);
  endtask

  initial begin
    void'($value$plusargs("patterns=%s", pattern_path));
    void'($value$plusargs("tap=%s", tap_path));
    void'($value$plusargs("places=%s", place_path));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("report=%d", report_limit));
    void'($value$plusargs("fault_first=%d", fault_first));
    void'($value$plusargs("fault_last=%d", fault_last));
    void'($value$plusargs("fault_step=%d", fault_step));
    void'($value$plusargs("fault=%d", fault_single));
    if (pattern_path == "" || place_path == "") begin
      stop("+patterns= and +places= are needed");
    end
    read_places();
    setup();
    read_header();
    $display("%s: %s set for %s, %0d inputs, %0d outputs, %0d chains", pattern_path, set_name, DESIGN, input_count,
             output_count, CHAIN_COUNT);
    enter_scan();

    case (mode)
      "replay": replay_all();
      "detect": detect_faults();
      "redundant": redundant_fault();
      default: stop($sformatf("unknown +mode=%s", mode));
    endcase

    // the tap must still hold scan mode at the end
    if (mode != "redundant" && scan_mode_state() !== 1'b1) begin
      fail($sformatf("test_mode is %b at the end of the run", scan_mode_state()));
    end
    finish_run();
  end

endmodule
