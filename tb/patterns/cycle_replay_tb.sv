`timescale 1ns/1ps

module cycle_replay_tb;

  `include "replay_design.svh"

  string cycle_path;
  int    report_limit = 20;
  int    errors = 0;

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

  // waveform tables in ps: period, strobe, and the pulse of each clock that has one
  typedef struct {
    int period;
    int strobe;
    int clk_rise;
    int clk_fall;
    int ring_rise;
    int ring_fall;
    int tck_rise;
    int tck_fall;
    int reset_fall;
    int reset_rise;
  } table_t;

  table_t tables [string];

  task automatic define_tables();
    tables["shift"] = '{40000, 15000, 20000, 30000, 20000, 30000, -1, -1, -1, -1};
    tables["capture"] = '{8000, 3000, 4000, 6000, -1, -1, -1, -1, -1, -1};
    tables["ring_capture"] = '{40000, 15000, -1, -1, 20000, 30000, -1, -1, -1, -1};
    tables["reset"] = '{40000, 5000, -1, -1, -1, -1, -1, -1, 10000, 30000};
    tables["tap"] = '{50000, 20000, -1, -1, -1, -1, 25000, 50000, -1, -1};
  endtask

  // signals of the file, as pins of the design
  int    signal_count;
  int    signal_pin [$];
  bit    signal_input [$];
  int    signal_role [$];
  bit    declared [string];

  localparam int PLAIN = 0;
  localparam int CLK = 1;
  localparam int RING_CLK = 2;
  localparam int TCK = 3;
  localparam int RESET = 4;

  int    file;
  int    line_number = 0;
  string label = "";
  longint cycles = 0;
  longint strobes = 0;
  longint mismatches = 0;
  longint table_cycles [string];

  task automatic bad_line(input string text);
    stop($sformatf("%s:%0d: cannot read '%s'", cycle_path, line_number, text));
  endtask

  task automatic mismatch(input string message);
    mismatches++;
    if (mismatches <= report_limit) begin
      $display("MISMATCH %s", message);
    end
  endtask

  // the pulse window of one clock in one table, -1 where the table has none
  function automatic int rise_of(input table_t wave, input int role);
    case (role)
      CLK: return wave.clk_rise;
      RING_CLK: return wave.ring_rise;
      TCK: return wave.tck_rise;
      default: return -1;
    endcase
  endfunction

  function automatic int fall_of(input table_t wave, input int role);
    case (role)
      CLK: return wave.clk_fall;
      RING_CLK: return wave.ring_fall;
      TCK: return wave.tck_fall;
      default: return -1;
    endcase
  endfunction

  task automatic drive_at(input int time_ps, inout int now_ps, input int pin, input logic value);
    if (time_ps > now_ps) begin
      #((time_ps - now_ps) * 1ps);
      now_ps = time_ps;
    end
    drive_pin(pin, value);
  endtask

  task automatic run_cycle(input string name, input string values);
    table_t wave;
    int     now_ps;
    int     times [$];
    logic   value;
    wave = tables[name];

    // inputs at 0 ns, clocks low and the reset pulse's pins high until their edges
    for (int index = 0; index < signal_count; index++) begin
      if (!signal_input[index]) begin
        if (!(values[index] inside {"L", "H", "X"})) begin
          stop($sformatf("%s:%0d: output %s takes L, H or X, not %c", cycle_path, line_number,
                         PIN_NAME[signal_pin[index]], values[index]));
        end
        continue;
      end
      if (!(values[index] inside {"0", "1"})) begin
        stop($sformatf("%s:%0d: input %s takes 0 or 1, not %c", cycle_path, line_number,
                       PIN_NAME[signal_pin[index]], values[index]));
      end
      if (signal_role[index] inside {CLK, RING_CLK, TCK}) begin
        if (values[index] == "1" && rise_of(wave, signal_role[index]) < 0) begin
          stop($sformatf("%s:%0d: %s pulses in table %s, which gives it no pulse", cycle_path, line_number,
                         PIN_NAME[signal_pin[index]], name));
        end
        drive_pin(signal_pin[index], 1'b0);
      end else if (signal_role[index] == RESET && wave.reset_fall >= 0) begin
        drive_pin(signal_pin[index], 1'b1);
      end else begin
        drive_pin(signal_pin[index], values[index] == "1");
      end
    end

    // every edge and the strobe in time order
    times.push_back(wave.strobe);
    for (int index = 0; index < signal_count; index++) begin
      if (signal_role[index] inside {CLK, RING_CLK, TCK} && values[index] == "1") begin
        times.push_back(rise_of(wave, signal_role[index]));
        times.push_back(fall_of(wave, signal_role[index]));
      end
    end
    if (wave.reset_fall >= 0) begin
      times.push_back(wave.reset_fall);
      times.push_back(wave.reset_rise);
    end
    times.sort();
    now_ps = 0;
    foreach (times[step]) begin
      if (step > 0 && times[step] == times[step - 1]) begin
        continue;
      end
      if (times[step] > now_ps) begin
        #((times[step] - now_ps) * 1ps);
        now_ps = times[step];
      end
      if (times[step] == wave.strobe) begin
        for (int index = 0; index < signal_count; index++) begin
          if (signal_input[index] || values[index] == "X") begin
            continue;
          end
          value = pin_value(signal_pin[index]);
          strobes++;
          if (value !== (values[index] == "H")) begin
            mismatch($sformatf("cycle %0d (%s, %s): %s is %b, expected %c", cycles, name, label,
                               PIN_NAME[signal_pin[index]], value, values[index]));
          end
        end
      end
      for (int index = 0; index < signal_count; index++) begin
        if (!signal_input[index]) begin
          continue;
        end
        if (signal_role[index] inside {CLK, RING_CLK, TCK} && values[index] == "1") begin
          if (times[step] == rise_of(wave, signal_role[index])) begin
            drive_pin(signal_pin[index], 1'b1);
          end
          if (times[step] == fall_of(wave, signal_role[index])) begin
            drive_pin(signal_pin[index], 1'b0);
          end
        end
        if (signal_role[index] == RESET && wave.reset_fall >= 0 && values[index] == "0") begin
          if (times[step] == wave.reset_fall) begin
            drive_pin(signal_pin[index], 1'b0);
          end
          if (times[step] == wave.reset_rise) begin
            drive_pin(signal_pin[index], 1'b1);
          end
        end
      end
    end
    if (wave.period > now_ps) begin
      #((wave.period - now_ps) * 1ps);
    end
    cycles++;
    table_cycles[name]++;
  endtask

  initial begin
    string  text;
    string  keyword;
    string  name;
    string  direction;
    int     number;
    int     period;
    int     pin_index [string];
    bit     header_done;
    void'($value$plusargs("cycles=%s", cycle_path));
    void'($value$plusargs("report=%d", report_limit));
    define_tables();
    connect_load();
    for (int index = 0; index < PIN_COUNT; index++) begin
      pin_index[PIN_NAME[index]] = index;
      if (PIN_INPUT[index]) begin
        drive_pin(index, 1'b0);
      end
    end
    file = $fopen(cycle_path, "r");
    if (file == 0) begin
      stop($sformatf("cannot open +cycles=%s", cycle_path));
    end

    while ($fgets(text, file)) begin
      line_number++;
      if (text.len() > 0 && text[text.len() - 1] == "\n") begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() == 0 || text[0] == "#") begin
        continue;
      end
      if ($sscanf(text, "%s", keyword) != 1) begin
        bad_line(text);
      end

      if (keyword == "cycles") begin
        if ($sscanf(text, "%s %d", keyword, number) != 2 || number != 1 || header_done) begin
          bad_line(text);
        end
        header_done = 1;
      end else if (!header_done) begin
        stop($sformatf("%s:%0d: the file does not begin with 'cycles 1'", cycle_path, line_number));
      end else if (keyword == "signals") begin
        if ($sscanf(text, "%s %d", keyword, signal_count) != 2 || signal_pin.size() != 0) begin
          bad_line(text);
        end
        for (int index = 0; index < signal_count; index++) begin
          if (!$fgets(text, file)) begin
            stop($sformatf("%s ends inside its signal list", cycle_path));
          end
          line_number++;
          if ($sscanf(text, "%s %s %s", keyword, name, direction) != 3 || keyword != "signal"
              || !(direction inside {"in", "out"})) begin
            bad_line(text);
          end
          if (!pin_index.exists(name) || PIN_INPUT[pin_index[name]] != (direction == "in")) begin
            stop($sformatf("%s:%0d: %s is no %sput of %s", cycle_path, line_number, name, direction, DESIGN));
          end
          if (declared.exists(name)) begin
            stop($sformatf("%s:%0d: %s is listed twice", cycle_path, line_number, name));
          end
          declared[name] = 1;
          signal_pin.push_back(pin_index[name]);
          signal_input.push_back(direction == "in");
          case (name)
            "clk": signal_role.push_back(CLK);
            "ring_clk": signal_role.push_back(RING_CLK);
            "tck": signal_role.push_back(TCK);
            "rst_n", "ring_rst_n": signal_role.push_back(RESET);
            default: signal_role.push_back(PLAIN);
          endcase
        end
        for (int index = 0; index < PIN_COUNT; index++) begin
          if (!declared.exists(PIN_NAME[index])) begin
            stop($sformatf("%s: port %s of %s is not among the signals", cycle_path, PIN_NAME[index], DESIGN));
          end
        end
      end else if (keyword == "wft") begin
        if ($sscanf(text, "%s %s %d", keyword, name, period) != 3) begin
          bad_line(text);
        end
        if (!tables.exists(name) || tables[name].period != period) begin
          stop($sformatf("%s:%0d: table %s of %0d ps is not one of the waveform tables", cycle_path, line_number,
                         name, period));
        end
        table_cycles[name] = 0;
      end else if (keyword == "label") begin
        label = text.substr(6, text.len() - 1);
      end else begin
        if ($sscanf(text, "%s %s", keyword, name) != 2 || signal_pin.size() == 0) begin
          bad_line(text);
        end
        if (!table_cycles.exists(keyword)) begin
          stop($sformatf("%s:%0d: table %s is not declared", cycle_path, line_number, keyword));
        end
        if (name.len() != signal_count) begin
          stop($sformatf("%s:%0d: %0d values for %0d signals", cycle_path, line_number, name.len(), signal_count));
        end
        run_cycle(keyword, name);
      end
    end
    $fclose(file);

    $display("FIGURE cycles %0d", cycles);
    foreach (table_cycles[name]) begin
      $display("FIGURE cycles_%s %0d", name, table_cycles[name]);
    end
    $display("FIGURE strobes_compared %0d", strobes);
    $display("FIGURE mismatches %0d", mismatches);
    if (cycles == 0 || strobes == 0) begin
      fail($sformatf("%s gave %0d cycles and %0d strobes", cycle_path, cycles, strobes));
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d mismatches in %0d strobes", mismatches, strobes));
    end
    finish_run();
  end

endmodule
