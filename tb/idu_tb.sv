// Levice-IDU top-level testbench

`timescale 1ns/1ps

module idu_tb;
  import idu_pkg::*;

  localparam int CYCLE_W = 412;
  localparam int CYCLE_DIGITS = 103;
  localparam int RECORD_W = 164;
  localparam int RECORD_DIGITS = 41;
  localparam int PORT_COUNT = 11;
  localparam int FIELD_COUNT = 23;
  localparam int SHOWN_LIMIT = 40;
  localparam int CASE_LIMIT = 2000000;
  localparam int WATCHDOG_MARGIN = 1000;
  localparam int WINDOW_LIMIT = 4;

  // Expected outputs in the cycle word
  localparam int EXP_CHECK = 338;
  localparam int EXP_FILL_READY = 339;
  localparam int EXP_RESP_VALID = 343;
  localparam int EXP_RESP_DATA = 344;
  localparam int EXP_RESP_KNOWN = 376;
  localparam int EXP_VALID = 377;
  localparam int EXP_LOAD = 388;
  localparam int EXP_KNOWN = 399;
  localparam int EXP_END = 410;
  localparam int EXP_MEASURE = 411;

  // Run settings
  real period_ns;
  string test_name;
  string case_folder;
  int unsigned seed;
  bit workload_run;
  bit trace;

  // Case contents
  logic [CYCLE_W-1:0] cycle_words [$];
  logic [RECORD_W-1:0] op_records [$];
  int record_index;

  // Clock and inputs
  logic clk;
  logic rst_n;
  logic [1:0] fill_valid;
  logic fill_config;
  logic [1:0] fill_thread0;
  logic [1:0] fill_thread1;
  logic [127:0] fill_bundle0;
  logic [127:0] fill_bundle1;
  logic [1:0] fill_taken0;
  logic [1:0] fill_taken1;
  logic [1:0] fill_fault0;
  logic [1:0] fill_fault1;
  logic [1:0] fill_epoch0;
  logic [1:0] fill_epoch1;
  logic frame_valid;
  logic [1:0] frame_thread;
  logic frame_flush;
  logic [1:0] frame_epoch;
  logic [6:0] frame_sof;
  logic [6:0] frame_sol;
  logic [3:0] frame_sor;
  logic [6:0] frame_rrb_gr;
  logic [6:0] frame_rrb_fr;
  logic [5:0] frame_rrb_pr;
  logic [6:0] frame_bof;
  logic [PORT_COUNT-1:0] iss_ready;
  logic [287:0] load_return_in;
  logic scan_en;
  logic [15:0] scan_in;

  // Outputs
  logic [3:0] fill_ready;
  logic resp_valid;
  logic [31:0] resp_data;
  logic [PORT_COUNT-1:0] iss_valid;
  logic [PORT_COUNT-1:0][159:0] iss_op;
  logic [287:0] load_return_out;
  logic [15:0] scan_out;

  // Scoreboard per port
  int current_record [PORT_COUNT];
  bit record_done [PORT_COUNT];
  bit held [PORT_COUNT];
  logic [159:0] held_op [PORT_COUNT];
  logic [159:0] expected_op [PORT_COUNT];

  // Load-return history
  int unsigned random_state;
  logic [287:0] load_return_history [3];

  // Counters
  int cycle;
  int mismatches;
  int shown_lines;
  int case_errors;
  int loads;
  int transfers;
  int dropped_by_reset;
  int unjudged;
  int measure_cycles;
  int measure_bundles;
  int window_count;
  int window_cycles [WINDOW_LIMIT];
  int window_bundles [WINDOW_LIMIT];
  bit window_a_on_m [WINDOW_LIMIT];
  bit measuring;
  bit a_on_m_written;

  idu dut (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_config(fill_config),
    .fill_thread0(fill_thread0),
    .fill_thread1(fill_thread1),
    .fill_bundle0(fill_bundle0),
    .fill_bundle1(fill_bundle1),
    .fill_taken0(fill_taken0),
    .fill_taken1(fill_taken1),
    .fill_fault0(fill_fault0),
    .fill_fault1(fill_fault1),
    .fill_epoch0(fill_epoch0),
    .fill_epoch1(fill_epoch1),
    .frame_valid(frame_valid),
    .frame_thread(frame_thread),
    .frame_flush(frame_flush),
    .frame_epoch(frame_epoch),
    .frame_sof(frame_sof),
    .frame_sol(frame_sol),
    .frame_sor(frame_sor),
    .frame_rrb_gr(frame_rrb_gr),
    .frame_rrb_fr(frame_rrb_fr),
    .frame_rrb_pr(frame_rrb_pr),
    .frame_bof(frame_bof),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .iss_m0_valid(iss_valid[0]),
    .iss_m0_ready(iss_ready[0]),
    .iss_m0_op(iss_op[0]),
    .iss_m1_valid(iss_valid[1]),
    .iss_m1_ready(iss_ready[1]),
    .iss_m1_op(iss_op[1]),
    .iss_m2_valid(iss_valid[2]),
    .iss_m2_ready(iss_ready[2]),
    .iss_m2_op(iss_op[2]),
    .iss_m3_valid(iss_valid[3]),
    .iss_m3_ready(iss_ready[3]),
    .iss_m3_op(iss_op[3]),
    .iss_i0_valid(iss_valid[4]),
    .iss_i0_ready(iss_ready[4]),
    .iss_i0_op(iss_op[4]),
    .iss_i1_valid(iss_valid[5]),
    .iss_i1_ready(iss_ready[5]),
    .iss_i1_op(iss_op[5]),
    .iss_f0_valid(iss_valid[6]),
    .iss_f0_ready(iss_ready[6]),
    .iss_f0_op(iss_op[6]),
    .iss_f1_valid(iss_valid[7]),
    .iss_f1_ready(iss_ready[7]),
    .iss_f1_op(iss_op[7]),
    .iss_b0_valid(iss_valid[8]),
    .iss_b0_ready(iss_ready[8]),
    .iss_b0_op(iss_op[8]),
    .iss_b1_valid(iss_valid[9]),
    .iss_b1_ready(iss_ready[9]),
    .iss_b1_op(iss_op[9]),
    .iss_b2_valid(iss_valid[10]),
    .iss_b2_ready(iss_ready[10]),
    .iss_b2_op(iss_op[10]),
    .load_return_in(load_return_in),
    .load_return_out(load_return_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Port and field names
  function automatic string port_name(int port);
    case (port)
      0: return "m0";
      1: return "m1";
      2: return "m2";
      3: return "m3";
      4: return "i0";
      5: return "i1";
      6: return "f0";
      7: return "f1";
      8: return "b0";
      9: return "b1";
      10: return "b2";
      default: return "?";
    endcase
  endfunction

  function automatic string field_name(int field);
    case (field)
      0: return "syllable";
      1: return "extension";
      2: return "reg1";
      3: return "reg2";
      4: return "reg3";
      5: return "reg4";
      6: return "qp";
      7: return "kind";
      8: return "thread";
      9: return "slot";
      10: return "position";
      11: return "class";
      12: return "stop";
      13: return "taken";
      14: return "first";
      15: return "last";
      16: return "frame_change";
      17: return "out_of_frame";
      18: return "fault";
      19: return "illegal";
      20: return "parity";
      21: return "split";
      default: return "group";
    endcase
  endfunction

  function automatic int field_low(int field);
    case (field)
      0: return 0;
      1: return 41;
      2: return 82;
      3: return 89;
      4: return 96;
      5: return 103;
      6: return 110;
      7: return 116;
      8: return 124;
      9: return 126;
      10: return 132;
      11: return 134;
      12: return 137;
      13: return 138;
      14: return 139;
      15: return 140;
      16: return 141;
      17: return 142;
      18: return 143;
      19: return 145;
      20: return 146;
      21: return 147;
      default: return 148;
    endcase
  endfunction

  function automatic logic [159:0] field_value(logic [159:0] op, int field);
    int low;
    int high;
    low = field_low(field);
    high = (field == FIELD_COUNT - 1) ? 160 : field_low(field + 1);
    return (op >> low) & ((160'd1 << (high - low)) - 160'd1);
  endfunction

  // Case file parsing
  function automatic bit hex_digits_only(string text);
    byte character;
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F")))
        return 0;
    end
    return 1;
  endfunction

  function automatic string trimmed(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " " || text[last] == "\t"))
      last--;
    return text.substr(0, last);
  endfunction

  task automatic read_case_file(input string path, input int digits, output int lines, output bit ok);
    int fd;
    int line_number;
    int count;
    string line;
    logic [511:0] value;
    lines = 0;
    ok = 1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("CASE ERROR cannot open %s", path);
      ok = 0;
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      line = trimmed(line);
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//"))
        continue;
      if (line.len() != digits || !hex_digits_only(line)) begin
        $display("CASE ERROR %s line %0d is not a %0d-digit hex word", path, line_number, digits);
        ok = 0;
        break;
      end
      value = '0;
      count = $sscanf(line, "%h", value);
      if (count != 1) begin
        $display("CASE ERROR %s line %0d does not parse", path, line_number);
        ok = 0;
        break;
      end
      if (digits == CYCLE_DIGITS)
        cycle_words.push_back(value[CYCLE_W-1:0]);
      else
        op_records.push_back(value[RECORD_W-1:0]);
      lines++;
      if (lines > CASE_LIMIT) begin
        $display("CASE ERROR %s has more than %0d lines", path, CASE_LIMIT);
        ok = 0;
        break;
      end
    end
    $fclose(fd);
  endtask

  // Input drive
  task automatic apply_inputs(input logic [CYCLE_W-1:0] word);
    rst_n = word[0];
    fill_valid = word[2:1];
    fill_config = word[3];
    fill_thread0 = word[5:4];
    fill_thread1 = word[7:6];
    fill_bundle0 = word[135:8];
    fill_bundle1 = word[263:136];
    fill_taken0 = word[265:264];
    fill_taken1 = word[267:266];
    fill_fault0 = word[269:268];
    fill_fault1 = word[271:270];
    fill_epoch0 = word[273:272];
    fill_epoch1 = word[275:274];
    frame_valid = word[276];
    frame_thread = word[278:277];
    frame_flush = word[279];
    frame_epoch = word[281:280];
    frame_sof = word[288:282];
    frame_sol = word[295:289];
    frame_sor = word[299:296];
    frame_rrb_gr = word[306:300];
    frame_rrb_fr = word[313:307];
    frame_rrb_pr = word[319:314];
    frame_bof = word[326:320];
    iss_ready = word[337:327];
  endtask

  // Load-return pattern
  function automatic int unsigned next_random(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic drive_load_return();
    logic [287:0] value;
    for (int i = 0; i < 9; i++) begin
      random_state = next_random(random_state);
      value[32*i +: 32] = random_state;
    end
    load_return_in = value;
    load_return_history[2] = load_return_history[1];
    load_return_history[1] = load_return_history[0];
    load_return_history[0] = value;
  endtask

  // Mismatch reports
  function automatic void show(string text);
    if (shown_lines < SHOWN_LIMIT)
      $display("MISMATCH cycle %0d %s", cycle, text);
    else if (shown_lines == SHOWN_LIMIT)
      $display("further mismatches are counted and not shown");
    shown_lines++;
  endfunction

  function automatic void report(string text);
    mismatches++;
    show(text);
  endfunction

  function automatic void report_op(int port, logic [159:0] expected, logic [159:0] actual);
    mismatches++;
    for (int field = 0; field < FIELD_COUNT; field++)
      if (field_value(expected, field) !== field_value(actual, field))
        show($sformatf("port %s field %s expected %0h actual %0h", port_name(port), field_name(field),
                       field_value(expected, field), field_value(actual, field)));
  endfunction

  // Bundle end as seen on a port
  function automatic bit ends_bundle(logic [159:0] op);
    logic [2:0] class_code;
    class_code = op[136:134];
    if (op[133:132] == 2'd2)
      return 1;
    if (class_code == 3'd5 || class_code == 3'd6)
      return 1;
    if (op[138])
      return 1;
    if (op[144:143] != 2'd0 || op[145] || op[146])
      return 1;
    return 0;
  endfunction

  // Port trace of one cycle
  function automatic void trace_cycle(input logic [CYCLE_W-1:0] word);
    string text;
    text = $sformatf("TRACE cycle %0d fill_ready %h/%h valid %03h/%03h ready %03h", cycle, fill_ready,
                     word[EXP_FILL_READY +: 4], iss_valid, word[EXP_VALID +: PORT_COUNT], iss_ready);
    for (int port = 0; port < PORT_COUNT; port++)
      if (iss_valid[port] === 1'b1)
        text = {text, $sformatf(" %s:t%0d.s%0d.p%0d.g%0d", port_name(port), iss_op[port][125:124],
                                iss_op[port][131:126], iss_op[port][133:132], iss_op[port][159:148])};
    $display("%s", text);
  endfunction

  // Output checks of one cycle
  task automatic check_cycle(input logic [CYCLE_W-1:0] word);
    bit judged;
    bit reset_two_back;
    logic [RECORD_W-1:0] record;

    judged = word[EXP_CHECK];
    if (trace)
      trace_cycle(word);

    // Open a new measure window where the measure mark rises
    if (word[EXP_MEASURE] && !measuring) begin
      if (window_count == WINDOW_LIMIT) begin
        $display("CASE ERROR cycle %0d opens more than %0d measure windows", cycle, WINDOW_LIMIT);
        case_errors++;
      end else begin
        window_cycles[window_count] = 0;
        window_bundles[window_count] = 0;
        window_a_on_m[window_count] = a_on_m_written;
        window_count++;
      end
    end
    measuring = word[EXP_MEASURE];

    // Let a valid fall without a transfer only where rst_n was low two cycles before,
    // because the output valids clear from the reset entry register.
    reset_two_back = (cycle >= 2) && (cycle_words[cycle - 2][0] == 1'b0);

    // Pop newly loaded operations
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (!word[EXP_LOAD + port])
        continue;
      if (record_index >= op_records.size()) begin
        $display("CASE ERROR cycle %0d port %s loads past the end of the operation file", cycle, port_name(port));
        case_errors++;
        continue;
      end
      record = op_records[record_index];
      if (record[163:160] != 4'(port)) begin
        $display("CASE ERROR cycle %0d operation record %0d names port %0d, expected %s", cycle, record_index,
                 record[163:160], port_name(port));
        case_errors++;
      end
      if (current_record[port] >= 0 && !record_done[port])
        report($sformatf("port %s operation of record %0d overwritten before its transfer", port_name(port),
                         current_record[port]));
      current_record[port] = record_index;
      record_done[port] = 0;
      expected_op[port] = record[159:0];
      record_index++;
      loads++;
    end

    if (judged) begin
      // Compare the link outputs
      if (fill_ready !== word[EXP_FILL_READY +: 4])
        report($sformatf("fill_ready expected %0h actual %0h", word[EXP_FILL_READY +: 4], fill_ready));
      if (resp_valid !== word[EXP_RESP_VALID])
        report($sformatf("resp_valid expected %0b actual %0b", word[EXP_RESP_VALID], resp_valid));
      if (word[EXP_RESP_KNOWN] && resp_data !== word[EXP_RESP_DATA +: 32])
        report($sformatf("resp_data expected %08h actual %08h", word[EXP_RESP_DATA +: 32], resp_data));

      // Compare the issue ports
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (iss_valid[port] !== word[EXP_VALID + port])
          report($sformatf("port %s valid expected %0b actual %0b", port_name(port), word[EXP_VALID + port],
                           iss_valid[port]));
        if (word[EXP_KNOWN + port]) begin
          if (current_record[port] < 0) begin
            $display("CASE ERROR cycle %0d port %s is known before any operation was loaded", cycle,
                     port_name(port));
            case_errors++;
          end else if (iss_op[port] !== expected_op[port]) begin
            report_op(port, expected_op[port], iss_op[port]);
          end
        end
      end

      // Check that untaken operations hold
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (held[port] && !reset_two_back) begin
          if (iss_valid[port] !== 1'b1)
            report($sformatf("port %s valid fell without a transfer", port_name(port)));
          else if (iss_op[port] !== held_op[port])
            report($sformatf("port %s operation changed while it waited for ready", port_name(port)));
        end
      end

      // Count transfers
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (iss_valid[port] === 1'b1 && iss_ready[port]) begin
          if (current_record[port] < 0)
            report($sformatf("port %s transfers with no operation loaded", port_name(port)));
          else if (record_done[port])
            report($sformatf("port %s transfers record %0d a second time", port_name(port), current_record[port]));
          record_done[port] = 1;
          transfers++;
          if (word[EXP_MEASURE] && ends_bundle(iss_op[port])) begin
            measure_bundles++;
            window_bundles[window_count - 1]++;
          end
        end else if (current_record[port] >= 0 && !record_done[port] && iss_valid[port] !== 1'b1 && reset_two_back) begin
          record_done[port] = 1;
          dropped_by_reset++;
        end
      end
    end else begin
      // Leave waiting operations unjudged
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (current_record[port] >= 0 && !record_done[port]) begin
          record_done[port] = 1;
          unjudged++;
        end
      end
    end

    // Remember waiting operations
    for (int port = 0; port < PORT_COUNT; port++) begin
      held[port] = judged && iss_valid[port] === 1'b1 && !iss_ready[port];
      held_op[port] = iss_op[port];
    end
    if (word[EXP_MEASURE]) begin
      measure_cycles++;
      window_cycles[window_count - 1]++;
    end

    // Follow CTRL bit 4 through the writes sent on the fill link, for the window labels
    if (!word[0])
      a_on_m_written = 0;
    else if (fill_valid[0] && fill_config && fill_ready[fill_thread0] === 1'b1 && fill_bundle0[8:0] == 9'h101)
      a_on_m_written = fill_bundle0[36];

    // Compare the load-return bus
    if (cycle >= 2 && load_return_out !== load_return_history[2])
      report($sformatf("load_return_out expected %072h actual %072h", load_return_history[2], load_return_out));
  endtask

  // Final verdict
  task automatic finish_run(input bit reached_end);
    int waiting;
    int unloaded;
    real bundles_per_cycle;
    real window_rate;
    string window_name;
    real minimum;
    bit failed;

    // Find operations still waiting or lost
    waiting = 0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (current_record[port] < 0 || record_done[port])
        continue;
      if (iss_valid[port] === 1'b1)
        waiting++;
      else
        report($sformatf("port %s lost record %0d without a transfer", port_name(port), current_record[port]));
    end
    unloaded = op_records.size() - record_index;
    failed = !reached_end || mismatches != 0 || case_errors != 0;

    $display("%0d cycles, %0d operations loaded, %0d transferred, %0d dropped by reset, %0d unjudged, %0d still offered",
             cycle, loads, transfers, dropped_by_reset, unjudged, waiting);
    if (unloaded != 0) begin
      $display("CASE ERROR %0d operation records were never loaded", unloaded);
      failed = 1;
    end

    // Report the throughput
    if (workload_run) begin
      // Allow one percent below LANES/3 bundles a cycle, the bar of the throughput goal
      minimum = 0.99 * LANES / 3.0;
      if (measure_cycles == 0) begin
        $display("CASE ERROR the workload has no measure window");
        failed = 1;
      end else if (window_count == 1) begin
        bundles_per_cycle = real'(measure_bundles) / real'(measure_cycles);
        $display("%0d bundles completed in %0d measured cycles", measure_bundles, measure_cycles);
        $display("FIGURE bundles_per_cycle %0.4f", bundles_per_cycle);
        $display("FIGURE decode_lanes %0d", LANES);
        if (bundles_per_cycle < minimum) begin
          $display("throughput %0.4f bundles a cycle is below the minimum %0.4f", bundles_per_cycle, minimum);
          failed = 1;
        end
      end else begin
        // Report each window under the CTRL bit 4 that the case wrote before it, and
        // the lowest rate as the run's figure
        bundles_per_cycle = 0.0;
        for (int window = 0; window < window_count; window++) begin
          window_rate = real'(window_bundles[window]) / real'(window_cycles[window]);
          $display("window %0d: %0d bundles completed in %0d measured cycles, CTRL bit 4 written %0d", window,
                   window_bundles[window], window_cycles[window], window_a_on_m[window]);
          if (window_a_on_m[window])
            window_name = "on";
          else
            window_name = "off";
          $display("FIGURE bundles_per_cycle_a_on_m_%s %0.4f", window_name, window_rate);
          if (window == 0 || window_rate < bundles_per_cycle)
            bundles_per_cycle = window_rate;
          if (window_rate < minimum) begin
            $display("throughput %0.4f bundles a cycle in window %0d is below the minimum %0.4f", window_rate, window,
                     minimum);
            failed = 1;
          end
        end
        $display("FIGURE bundles_per_cycle %0.4f", bundles_per_cycle);
        $display("FIGURE decode_lanes %0d", LANES);
      end
    end

    $display("%0d mismatches, %0d case errors", mismatches, case_errors);
    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Clock
  initial begin
    real clock_period;
    clk = 1'b0;
    clock_period = 0.952;
    void'($value$plusargs("period_ns=%f", clock_period));
    forever begin
      #(clock_period / 2.0);
      clk = ~clk;
    end
  end

  // Replay
  task automatic run_case();
    int cycle_lines;
    int record_lines;
    bit cycles_ok;
    bit records_ok;
    int progress_step;
    bit reached_end;

    // Clear the bench state, which a random start fills
    cycle = 0;
    mismatches = 0;
    shown_lines = 0;
    case_errors = 0;
    loads = 0;
    transfers = 0;
    dropped_by_reset = 0;
    unjudged = 0;
    measure_cycles = 0;
    measure_bundles = 0;
    window_count = 0;
    measuring = 0;
    a_on_m_written = 0;
    record_index = 0;
    reached_end = 0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      current_record[port] = -1;
      record_done[port] = 1;
      held[port] = 0;
      held_op[port] = '0;
      expected_op[port] = '0;
    end
    for (int i = 0; i < 3; i++)
      load_return_history[i] = '0;
    scan_en = 1'b0;
    scan_in = '0;
    apply_inputs('0);
    load_return_in = '0;

    // Read the plusargs
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
      return;
    end
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/base";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = (seed == 0) ? 32'h1234_5678 : seed;
    trace = $test$plusargs("trace");
    workload_run = test_name.len() >= 8 && test_name.substr(0, 7) == "workload";

    // Read the case
    read_case_file({case_folder, "/", test_name, ".cyc"}, CYCLE_DIGITS, cycle_lines, cycles_ok);
    read_case_file({case_folder, "/", test_name, ".ops"}, RECORD_DIGITS, record_lines, records_ok);
    if (!cycles_ok || !records_ok || cycle_lines == 0) begin
      if (cycle_lines == 0 && cycles_ok)
        $display("CASE ERROR %s/%s.cyc has no cycles", case_folder, test_name);
      $display("BENCH FAIL");
      $finish;
      return;
    end
    $display("test %s from %s: %0d cycles, %0d operations, period %0.3f ns, seed %0d", test_name, case_folder,
             cycle_lines, record_lines, period_ns, seed);
    progress_step = (cycle_lines + 9) / 10;

    // Arm the watchdog
    fork
      begin
        #(period_ns * (cycle_lines + WATCHDOG_MARGIN));
        $display("watchdog: the case did not finish within %0d cycles", cycle_lines + WATCHDOG_MARGIN);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Drive cycle 0 before the first rising edge
    apply_inputs(cycle_words[0]);
    drive_load_return();
    #(period_ns * 0.4);
    check_cycle(cycle_words[0]);
    reached_end = cycle_words[0][EXP_END];

    // Replay the remaining cycles
    while (!reached_end && cycle + 1 < cycle_lines) begin
      @(posedge clk);
      #(period_ns * 0.1);
      cycle++;
      apply_inputs(cycle_words[cycle]);
      drive_load_return();
      #(period_ns * 0.8);
      check_cycle(cycle_words[cycle]);
      reached_end = cycle_words[cycle][EXP_END];
      if ((cycle + 1) % progress_step == 0)
        $display("cycle %0d of %0d: %0d loaded, %0d transferred, %0d mismatches", cycle + 1, cycle_lines, loads,
                 transfers, mismatches);
    end

    // Judge the case length
    if (!reached_end)
      $display("CASE ERROR %s.cyc has no end mark", test_name);
    else if (cycle + 1 != cycle_lines) begin
      $display("CASE ERROR %s.cyc has %0d cycles after its end mark", test_name, cycle_lines - cycle - 1);
      case_errors++;
    end
    cycle++;
    finish_run(reached_end);
  endtask

  initial
    run_case();

endmodule
