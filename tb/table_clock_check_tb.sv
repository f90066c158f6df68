`timescale 1ns / 1ps

module table_clock_check_tb;

  colfax_dpd_tb bench ();

  localparam int TAPS = 5;
  localparam int GAIN_TAPS = 2 * TAPS;
  localparam int GAIN_TABLES = 4 * GAIN_TAPS;
  localparam int SHAPING = GAIN_TABLES;
  localparam int TABLES = GAIN_TABLES + 1;
  localparam int SHOWN_ERRORS = 20;

  // a core or port reset has acted once its synchronizer has held it for this many edges
  localparam int RESET_EDGES = 4;

  typedef struct {
    logic enable;
    logic [6:0] address;
    logic [63:0] data;
    logic [63:0] mask;
  } write_seen_t;

  string run_name = "workload";
  int errors = 0;

  initial void'($value$plusargs("test=%s", run_name));

  function automatic string tap_name(int tap);
    return $sformatf("g_tap_%s[%0d].u_tap", tap >= TAPS ? "b" : "a", tap % TAPS);
  endfunction

  function automatic string table_name(int index);
    if (index == SHAPING) return "u_envelope_path.u_shaping.u_macro";
    return $sformatf("%s.u_bank%0d.u_macro", tap_name(index / 4), index % 4);
  endfunction

  function automatic void report(string where, string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("ERROR %0.3f ns %s: %s", $realtime, where, message);
  endfunction

  // edges since the last look
  int read_edges_new[TABLES];
  int captures_new[GAIN_TAPS];
  logic [1:0] capture_bank[GAIN_TAPS];
  write_seen_t writes_new[TABLES][$];

  function automatic void record_capture(int tap, logic [1:0] bank);
    captures_new[tap]++;
    capture_bank[tap] = bank;
  endfunction

  function automatic void record_write(int index, logic enable, logic [6:0] address, logic [63:0] data,
                                       logic [63:0] mask);
    write_seen_t seen;
    seen.enable = enable;
    seen.address = address;
    seen.data = data;
    seen.mask = mask;
    writes_new[index].push_back(seen);
  endfunction

  // The pins are sampled at the macro's own clock edges, so the monitor sees what the macro sees,
  // and the tap's bank select at the edge at which gain_word takes it.
  `define WATCH_TABLE(index, macro) \
    always @(posedge macro.rclk) read_edges_new[index]++; \
    always @(posedge macro.wclk) record_write(index, macro.wen_in, macro.waddr_in, macro.wdata_in, macro.wmask_in);

  `define WATCH_TAP(index, tap) \
    always @(posedge tap.clk) record_capture(index, tap.read_bank); \
    `WATCH_TABLE(4 * (index), tap.u_bank0.u_macro) \
    `WATCH_TABLE(4 * (index) + 1, tap.u_bank1.u_macro) \
    `WATCH_TABLE(4 * (index) + 2, tap.u_bank2.u_macro) \
    `WATCH_TABLE(4 * (index) + 3, tap.u_bank3.u_macro)

  for (genvar t = 0; t < TAPS; t++) begin : g_tap_a
    `WATCH_TAP(t, bench.dut.g_tap_a[t].u_tap)
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap_b
    `WATCH_TAP(TAPS + t, bench.dut.g_tap_b[t].u_tap)
  end

  `WATCH_TABLE(SHAPING, bench.dut.u_envelope_path.u_shaping.u_macro)

  `undef WATCH_TAP
  `undef WATCH_TABLE

  // bank reads, judged after every datapath edge
  int core_reset_edges = 0;
  bit core_armed = 0;
  bit counting = 0;
  bit tap_judged[GAIN_TAPS];
  int pending[GAIN_TAPS][4];
  longint datapath_cycles = 0;
  longint read_edges[TABLES];
  longint selected_words[GAIN_TABLES];
  longint captures_judged = 0;

  function automatic void check_tap(int tap);
    int base;
    logic [1:0] bank;
    base = 4 * tap;
    bank = capture_bank[tap];

    if (captures_new[tap] > 1 && tap_judged[tap])
      report(tap_name(tap), $sformatf("tap clock rose %0d times in one datapath cycle", captures_new[tap]));

    if (captures_new[tap] > 0) begin
      if (!tap_judged[tap]) begin
        tap_judged[tap] = core_armed;
      end else if ($isunknown(bank)) begin
        report(tap_name(tap), "bank select unknown at a gain_word capture");
      end else begin
        captures_judged++;
        if (counting) selected_words[base + bank]++;
        if (pending[tap][bank] == 0)
          report(table_name(base + bank), "selected without a read edge");
        else if (pending[tap][bank] > 1)
          report(table_name(base + bank), $sformatf("selected after %0d read edges", pending[tap][bank]));
        for (int other = 0; other < 4; other++)
          if (other != bank && pending[tap][other] != 0)
            report(table_name(base + other),
                   $sformatf("read edge not followed by its selection (bank %0d selected)", bank));
      end
      for (int b = 0; b < 4; b++) pending[tap][b] = 0;
    end

    for (int b = 0; b < 4; b++) begin
      pending[tap][b] += read_edges_new[base + b];
      if (counting) read_edges[base + b] += read_edges_new[base + b];
      read_edges_new[base + b] = 0;
    end
    captures_new[tap] = 0;
  endfunction

  always @(negedge bench.dut.clk_datapath) begin
    if (bench.dut.rst_core === 1'b1) core_reset_edges++;
    else core_reset_edges = 0;
    if (core_reset_edges >= RESET_EDGES) core_armed = 1;
    if (core_armed && bench.dut.rst_core === 1'b0) counting = 1;
    if (counting) datapath_cycles++;

    for (int tap = 0; tap < GAIN_TAPS; tap++) check_tap(tap);

    // the shaping table is read at every datapath edge
    if (core_armed && read_edges_new[SHAPING] != 1)
      report(table_name(SHAPING), $sformatf("%0d read edges in one datapath cycle", read_edges_new[SHAPING]));
    if (counting) read_edges[SHAPING] += read_edges_new[SHAPING];
    read_edges_new[SHAPING] = 0;
  end

  // table writes decoded from the register-port pins
  logic sampled_write;
  logic [15:0] sampled_address;
  logic [31:0] sampled_data;
  logic sampled_reset_n;

  always @(posedge bench.clk_cfg) begin
    sampled_write = bench.cfg_write;
    sampled_address = bench.cfg_addr;
    sampled_data = bench.cfg_wdata;
    sampled_reset_n = bench.rst_cfg_n;
  end

  int cfg_reset_edges = 0;
  bit cfg_armed = 0;
  logic [31:0] staging = '0;
  int due_table = -1;
  logic [6:0] due_address;
  logic [63:0] due_word;
  longint cfg_cycles = 0;
  longint table_writes[TABLES];
  longint write_edges[TABLES];
  longint writes_judged = 0;

  function automatic int table_index(logic [15:0] address);
    if (address[15:8] == 8'h10) return SHAPING;
    if (address[15:14] == 2'b01 && address[12:10] < TAPS)
      return 4 * (TAPS * address[13] + address[12:10]) + address[9:8];
    return -1;
  endfunction

  function automatic void check_writes(int index);
    write_seen_t seen[$];
    int first_extra;
    seen = writes_new[index];
    writes_new[index].delete();
    if (!cfg_armed) return;
    write_edges[index] += seen.size();

    first_extra = 0;
    if (due_table == index) begin
      writes_judged++;
      first_extra = 1;
      if (seen.size() == 0)
        report(table_name(index), $sformatf("no write edge for the table write of word %0d", due_address));
      else if (seen[0].enable !== 1'b1)
        report(table_name(index), "write edge with the write enable low at a table write");
      else if (seen[0].address !== due_address || seen[0].data !== due_word || seen[0].mask !== '1)
        report(table_name(index), $sformatf("wrote %h to word %0d, the register port wrote %h to word %0d",
                                            seen[0].data, seen[0].address, due_word, due_address));
    end
    for (int n = first_extra; n < seen.size(); n++)
      report(table_name(index), $sformatf("write edge without a table write (write enable %b)", seen[n].enable));
  endfunction

  // A request was taken at the edge before an acknowledge, and a commit reaches its macro at the
  // next clk_cfg edge. The staging register follows the port's two-flip-flop reset synchronizer.
  always @(negedge bench.clk_cfg) begin
    int index;
    if (sampled_reset_n === 1'b0) cfg_reset_edges++;
    else cfg_reset_edges = 0;
    if (cfg_reset_edges >= 3) staging = '0;
    if (cfg_armed) cfg_cycles++;

    for (int n = 0; n < TABLES; n++) check_writes(n);
    due_table = -1;
    if (cfg_reset_edges >= RESET_EDGES) cfg_armed = 1;

    index = table_index(sampled_address);
    if (cfg_armed && bench.cfg_ack === 1'b1 && sampled_write === 1'b1 && index >= 0) begin
      if (sampled_address[0] === 1'b0) begin
        staging = sampled_data;
      end else begin
        due_table = index;
        due_address = sampled_address[7:1];
        due_word = {sampled_data, staging};
        table_writes[index]++;
      end
    end
  end

  // summary and verdict

  // Columns are padded here because the simulators differ in how they pad a width given to %d.
  function automatic string column(string text, int width, bit left = 0);
    string padded;
    padded = text;
    while (padded.len() < width) padded = left ? {padded, " "} : {" ", padded};
    return padded;
  endfunction

  function automatic string count(longint value);
    return $sformatf("%0d", value);
  endfunction

  function automatic string share(longint edges);
    if (datapath_cycles == 0) return "-";
    return $sformatf("%0.1f%%", 100.0 * edges / datapath_cycles);
  endfunction

  final begin
    real lowest;
    real highest;
    real total;
    real fraction;

    for (int tap = 0; tap < GAIN_TAPS; tap++)
      for (int b = 0; b < 4; b++)
        if (pending[tap][b] > 1)
          report(table_name(4 * tap + b), $sformatf("%0d read edges after the last capture", pending[tap][b]));
    if (due_table >= 0) report(table_name(due_table), "table write still due at the end of the run");
    if (!counting || datapath_cycles == 0) report("monitor", "the core never left its first reset");
    if (captures_judged == 0) report("monitor", "no gain_word capture was judged");
    if (writes_judged == 0) report("monitor", "no table write was judged");

    $display("table clocks over run %s: %0d datapath cycles, %0d clk_cfg cycles", run_name, datapath_cycles,
             cfg_cycles);
    $display("%s%s%s%s%s%s", column("macro", 36, 1), column("read edges", 12), column("selected", 12),
             column("share", 8), column("write edges", 12), column("writes", 8));
    lowest = 1.0;
    highest = 0.0;
    total = 0.0;
    for (int n = 0; n < TABLES; n++) begin
      $display("%s%s%s%s%s%s", column(table_name(n), 36, 1), column(count(read_edges[n]), 12),
               column(n == SHAPING ? "-" : count(selected_words[n]), 12), column(share(read_edges[n]), 8),
               column(count(write_edges[n]), 12), column(count(table_writes[n]), 8));
      if (n != SHAPING && datapath_cycles > 0) begin
        fraction = real'(read_edges[n]) / datapath_cycles;
        total += fraction;
        if (fraction < lowest) lowest = fraction;
        if (fraction > highest) highest = fraction;
      end
    end
    $display("gain macro read share: mean %0.2f%%, min %0.2f%%, max %0.2f%% of %0d datapath cycles",
             100.0 * total / GAIN_TABLES, 100.0 * lowest, 100.0 * highest, datapath_cycles);
    $display("judged: %0d gain_word captures, %0d table writes", captures_judged, writes_judged);
    if (errors == 0) $display("TABLE CLOCKS PASS");
    else $display("TABLE CLOCKS FAIL %0d errors", errors);
  end

endmodule
