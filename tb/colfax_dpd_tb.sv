`timescale 1ns / 1ps

import colfax_model::*;

// stimulus programs: built without timing, then carried out by the bench's interpreter

typedef enum int {
  DO_WRITE, DO_WRITE_CUT, DO_EXPECT, DO_REGISTERS, DO_STATUS, DO_UPDATE, DO_WAIT_UPDATE,
  DO_DRAINED, DO_TICKS, DO_NS, DO_TRAFFIC, DO_PROBE, DO_WINDOW, DO_RESET_CORE, DO_RESET_CFG,
  DO_RESET_BOTH, DO_CONFIGURE, DO_LATE_ID, DO_RATE_IS, DO_STATUS_BIT, DO_FULL_SCALE,
  DO_GARBAGE, DO_REGIONS, DO_RESUME, DO_SWITCH, DO_RELOADED, DO_RESET_CORE_RATE, DO_TONE,
  DO_RAMP_WATCH, DO_OVERLAP, DO_RATE_AT_RELEASE, DO_SWITCH_INTERRUPTED
} operation_t;

class colfax_script;
  // xorshift, the same stream in every simulator
  int unsigned random_state = 32'h1234_5678;

  function int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // tables

  bit [2:0] regions[$];
  int magnitude_words = 2;

  function bit [15:0] random_point();
    bit [15:0] point;
    point = random_word();
    point[15:13] = regions[random_range(0, regions.size() - 1)];
    return point;
  endfunction

  function bit [15:0] random_gain(int style);
    case (style)
      0: return 16'(random_range(12000, 20000));
      1: return 16'(random_range(-32768, 32767));
      default: return random_word() % 2 ? 16'h7FFF : 16'h8000;
    endcase
  endfunction

  operation_t operation[$];
  bit [31:0] first[$];
  bit [31:0] second[$];

  function void add(operation_t kind, bit [31:0] value = 0, bit [31:0] other = 0);
    operation.push_back(kind);
    first.push_back(value);
    second.push_back(other);
  endfunction

  function void write(bit [15:0] address, bit [31:0] data);
    add(DO_WRITE, address, data);
  endfunction

  function void transmit(bit on);
    write(ADDRESS_CONTROL, {31'h0, on});
  endfunction

  function void settings_update(bit [31:0] enable, bit [31:0] slew, bit [31:0] delay,
                                          bit narrow);
    write(ADDRESS_ENABLE, enable);
    write(ADDRESS_SLEW, slew);
    write(ADDRESS_DELAY, delay);
    write(ADDRESS_RATE, {31'h0, narrow});
    add(DO_UPDATE);
  endfunction

  function void traffic(int percent_a, int percent_b);
    add(DO_TRAFFIC, percent_a, percent_b);
  endfunction

  // every read inside the written words: shaping words 0 to words - 1, all regions
  function void write_tables(int words, int style);
    for (int w = 0; w < words; w++) begin
      write(16'h1000 + 2 * w, {random_point(), random_point()});
      write(16'h1000 + 2 * w + 1, {random_point(), random_point()});
    end
    write_gains(style);
    add(DO_REGIONS, words * 512 - 1 < magnitude_words * 1024 - 1 ? words * 512 - 1 :
                    magnitude_words * 1024 - 1);
  endfunction

  // a tone on band A meets one shaping point; an idle slot (envelope below 256) meets idle_point.
  // The gains cover the point's region and the one below it, which a falling level passes
  // while the band tails are still valid.
  function void write_flat_tables(bit [15:0] point, bit [15:0] idle_point);
    regions = '{3'd0, point[15:13] - 3'd1, point[15:13]};
    magnitude_words = 2;
    write(16'h1000, {point, idle_point});
    write(16'h1001, {point, point});
    write(16'h1002, {point, point});
    write(16'h1003, {point, point});
    write_gains(1);
    add(DO_REGIONS, 1023);
  endfunction

  function void write_gains(int style);
    for (int b = 0; b < 2; b++)
      for (int m = 0; m < TAPS; m++)
        foreach (regions[r]) begin
          bit [15:0] bank;
          bank = 16'h4000 + 16'h2000 * b + 16'h400 * m + 16'h100 * regions[r][2:1];
          write(bank, {16'(random_range(-4096, 4096)), 16'(random_range(-4096, 4096))});
          for (int md = 0; md < magnitude_words; md++)
            write(bank + 2 * {regions[r][0], 6'(md)} + 1, {random_gain(style), random_gain(style)});
        end
  endfunction

  function void drain();
    transmit(0);
    add(DO_DRAINED);
  endfunction

  function bit [31:0] random_delay();
    return {11'h0, 5'(random_range(0, 31)), 3'h0, 5'(random_range(0, 31)), 3'h0,
            5'(random_range(0, 31))};
  endfunction

  function void build_workload();
    bit [31:0] delay;
    regions = '{3'd0, 3'd1, 3'd2};
    magnitude_words = 2;
    write_tables(4, 0);
    add(DO_UPDATE);
    transmit(1);
    add(DO_NS, 20);
    add(DO_PROBE, 0);
    traffic(100, 100);
    add(DO_TICKS, 100);
    add(DO_WINDOW, 1500);
    traffic(90, 70);
    drain();
    delay = random_delay();
    settings_update(random_word() | 32'h3, {16'(random_range(64, 4000)), 16'(random_range(64, 4000))},
                    delay, 1'b0);
    transmit(1);
    add(DO_TICKS, 700);
    // shadows written during traffic without an update change nothing at the outputs
    write(ADDRESS_ENABLE, random_word() & 32'h0000_0F02);
    write(ADDRESS_SLEW, {16'(random_range(1, 63)), 16'(random_range(1, 63))});
    write(ADDRESS_DELAY, delay ^ 32'h0011_0B15);
    write(ADDRESS_RATE, 32'h1);
    add(DO_REGISTERS);
    add(DO_TICKS, 800);
    drain();
    add(DO_REGISTERS);
  endfunction

  function void build_narrow();
    regions = '{3'd0, 3'd1, 3'd2};
    magnitude_words = 2;
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b1);
    add(DO_RATE_IS, 1);
    write_tables(4, 0);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 600);
    add(DO_PROBE, 1);
    traffic(80, 95);
    add(DO_TICKS, 500);
    drain();
    settings_update(enable_mask(), 32'h0800_0400, 32'h0, 1'b0);
    add(DO_RATE_IS, 0);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 600);
    drain();
    add(DO_REGISTERS);
  endfunction

  function void build_transmit();
    regions = '{3'd0, 3'd1, 3'd2};
    magnitude_words = 2;
    write_tables(4, 1);
    settings_update(enable_mask(), {16'd300, 16'd900}, 32'h0, 1'b0);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 300);
    transmit(0);
    add(DO_TICKS, 40);
    transmit(1);
    add(DO_TICKS, 300);
    // an update requested while transmitting waits for the drain
    write(ADDRESS_SLEW, {16'd0, 16'd2000});
    write(ADDRESS_CONTROL, 32'h3);
    add(DO_TICKS, 300);
    transmit(0);
    add(DO_WAIT_UPDATE);
    add(DO_DRAINED);
    add(DO_STATUS);
    // with a zero fall step the level falls by one a cycle after the stop, and the update
    // with a rate switch waits for it to reach zero
    transmit(1);
    add(DO_TICKS, 400);
    drain();
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b1);
    add(DO_RATE_IS, 1);
    transmit(1);
    add(DO_TICKS, 500);
    drain();
    add(DO_REGISTERS);
  endfunction

  function void build_enables();
    regions = '{3'd0, 3'd3, 3'd6};
    magnitude_words = 2;
    write_tables(4, 1);
    for (int phase = 0; phase < 3; phase++) begin
      bit [31:0] enable;
      enable = random_word() & enable_mask();
      enable[8 + TAPS - 1] = 0;
      enable[16 + TAPS - 1] = 0;
      enable[1:0] = phase == 0 ? 2'b11 : (phase == 1 ? 2'b10 : 2'b01);
      settings_update(enable, 32'hFFFF_FFFF, 32'h0, 1'b0);
      transmit(1);
      traffic(100, 100);
      add(DO_TICKS, 400);
      traffic(60, 60);
      add(DO_TICKS, 200);
      drain();
    end
    add(DO_REGISTERS);
  endfunction

  function void build_gaps();
    regions = '{3'd0, 3'd1};
    magnitude_words = 2;
    write_tables(4, 0);
    settings_update(enable_mask(), {16'd150, 16'd700}, 32'h0, 1'b0);
    transmit(1);
    for (int burst = 0; burst < 12; burst++) begin
      traffic(random_range(30, 100), random_range(0, 100));
      add(DO_TICKS, random_range(5, 60));
      traffic(0, 0);
      add(DO_TICKS, random_range(1, 90));
    end
    add(DO_GARBAGE, 0);
    for (int burst = 0; burst < 6; burst++) begin
      traffic(50, 50);
      add(DO_TICKS, random_range(5, 40));
      traffic(0, 0);
      add(DO_TICKS, random_range(1, 20));
    end
    drain();
  endfunction

  function void build_delays();
    bit [4:0] delays[3][3] = '{'{5'd0, 5'd31, 5'd17}, '{5'd31, 5'd5, 5'd0}, '{5'd13, 5'd13, 5'd31}};
    regions = '{3'd0, 3'd1, 3'd2, 3'd3};
    magnitude_words = 2;
    write_tables(4, 1);
    for (int phase = 0; phase < 3; phase++) begin
      settings_update(enable_mask(), phase == 1 ? 32'hFFFF_FFFF : {16'd2000, 16'd3000},
                      {11'h0, delays[phase][2], 3'h0, delays[phase][1], 3'h0, delays[phase][0]},
                      1'b0);
      transmit(1);
      traffic(100, 70);
      add(DO_TICKS, 400);
      drain();
    end
  endfunction

  // a reset at each clk_cfg cycle of an update transfer and of a table write
  function void build_reset_core();
    bit [15:0] spare;
    regions = '{3'd0, 3'd2};
    magnitude_words = 2;
    spare = 16'h4000 + 16'h400 * (TAPS - 1) + 16'h300 + 2 * 63;
    write_tables(4, 0);
    add(DO_UPDATE);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 200);
    add(DO_RESET_CORE, 8);
    add(DO_REGISTERS);
    add(DO_NS, 100);
    add(DO_STATUS);
    for (int offset = 0; offset < 6; offset++) begin
      transmit(0);
      write(ADDRESS_CONTROL, 32'h2);
      add(DO_NS, offset * 10);
      add(DO_RESET_CORE, 8 + offset % 2);
      add(DO_EXPECT, ADDRESS_ID, ID_VALUE);
      add(DO_NS, 400);
      add(DO_WAIT_UPDATE);
      add(DO_CONFIGURE);
      transmit(1);
      add(DO_TICKS, 150);
    end
    for (int offset = 0; offset < 4; offset++) begin
      write(spare, random_word());
      add(DO_WRITE, spare + 1, random_word());
      add(DO_RESET_CORE, 8, offset * 5);
      add(DO_NS, 300);
      add(DO_STATUS);
      add(DO_UPDATE);
      add(DO_TICKS, 120);
    end
    drain();
    add(DO_REGISTERS);
  endfunction

  function void build_reset_cfg();
    bit [15:0] spare;
    regions = '{3'd0, 3'd2};
    magnitude_words = 2;
    spare = 16'h4000 + 16'h400 * (TAPS - 1) + 16'h300 + 2 * 63;
    write_tables(4, 0);
    add(DO_UPDATE);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 200);
    add(DO_RESET_CFG, 8);
    add(DO_LATE_ID);
    add(DO_DRAINED);
    add(DO_REGISTERS);
    add(DO_STATUS);
    for (int offset = 0; offset < 6; offset++) begin
      write(ADDRESS_CONTROL, 32'h2);
      add(DO_NS, offset * 10);
      add(DO_RESET_CFG, 8);
      add(DO_NS, 400);
      add(DO_REGISTERS);
      add(DO_STATUS);
      add(DO_UPDATE);
      transmit(1);
      add(DO_TICKS, 150);
      drain();
    end
    for (int offset = 0; offset < 4; offset++) begin
      write(spare, random_word());
      add(DO_WRITE_CUT, spare + 1, random_word());
      // a RATE written without an update takes the current rate again with the reset
      if (offset == 0) write(ADDRESS_RATE, 32'h1);
      add(DO_RESET_CFG, 8, offset * 5 + 1);
      add(DO_NS, 100);
      add(DO_REGISTERS);
    end
    add(DO_UPDATE);
    transmit(1);
    add(DO_TICKS, 200);
    drain();
  endfunction

  function void build_reset_both();
    regions = '{3'd0, 3'd4};
    magnitude_words = 2;
    write_tables(4, 0);
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b1);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 300);
    add(DO_RESET_BOTH, 8);
    add(DO_LATE_ID);
    add(DO_NS, 200);
    add(DO_RESUME);
    add(DO_REGISTERS);
    add(DO_STATUS);
    add(DO_UPDATE);
    transmit(1);
    add(DO_TICKS, 300);
    add(DO_RESET_BOTH, 8 + random_range(0, 4));
    add(DO_LATE_ID);
    add(DO_NS, 200);
    add(DO_RESUME);
    add(DO_UPDATE);
    transmit(1);
    add(DO_TICKS, 300);
    drain();
  endfunction

  // short overlaps of the two reset pins at narrow rate, in ps: just after a clk_nb edge, at
  // random phases, and around a clk_cfg edge; traffic stops before each drain
  function void build_pin_overlap();
    int placement[5] = '{0, 0, 1, 1, 2};
    int overlap[5];
    overlap[0] = 800;
    overlap[1] = 300;
    overlap[2] = random_range(0, 2034);
    overlap[3] = random_range(0, 2034);
    overlap[4] = random_range(200, 2034);
    write_flat_tables(16'h2000, 16'h0000);
    for (int n = 0; n < 5; n++) begin
      settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b1);
      add(DO_OVERLAP, placement[n], overlap[n]);
      add(DO_UPDATE);
      transmit(1);
      traffic(100, 100);
      add(DO_TICKS, 150);
      traffic(0, 0);
      add(DO_TICKS, 40);
      drain();
    end
  endfunction

  function void build_full_scale();
    int used[3] = '{0, 52, 63};
    regions = '{3'd0};
    magnitude_words = 64;
    add(DO_FULL_SCALE, 1);
    // both bands at full scale put the envelope into the upper shaping words
    for (int w = 0; w < 128; w++)
      if (w == 0 || w >= 104) begin
        write(16'h1000 + 2 * w, {random_point(), random_point()});
        write(16'h1000 + 2 * w + 1, {random_point(), random_point()});
      end
    for (int b = 0; b < 2; b++)
      for (int m = 0; m < TAPS; m++) begin
        write(16'h4000 + 16'h2000 * b + 16'h400 * m, {16'h7FFF, 16'h8001});
        foreach (used[k])
          write(16'h4000 + 16'h2000 * b + 16'h400 * m + 2 * used[k] + 1,
                {random_gain(2), random_gain(2)});
      end
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 400);
    drain();
    // the largest rise step with a zero fall step, which falls by one a cycle after the stop
    settings_update(enable_mask(), 32'h0000_FFFF, 32'h0, 1'b0);
    transmit(1);
    add(DO_TICKS, 300);
    drain();
    // a zero rise step keeps the level at zero
    settings_update(enable_mask(), 32'hFFFF_0000, 32'h0, 1'b0);
    transmit(1);
    add(DO_TICKS, 300);
    drain();
  endfunction

  // rate switches with transmit enabled, and a core reset while a rate change waits
  function void build_rates();
    regions = '{3'd0, 3'd1, 3'd2};
    magnitude_words = 2;
    write_tables(4, 0);
    write(ADDRESS_SLEW, {16'd700, 16'd400});
    write(ADDRESS_DELAY, 32'h0003_0502);
    write(ADDRESS_RATE, 32'h1);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 100);
    add(DO_SWITCH);
    add(DO_RATE_IS, 1);
    add(DO_TICKS, 300);
    add(DO_REGISTERS);
    // the request is pending when the core leaves its reset, so the rate stays narrow
    write(ADDRESS_RATE, 32'h0);
    write(ADDRESS_CONTROL, 32'h3);
    add(DO_TICKS, 100);
    add(DO_RESET_CORE, 8);
    add(DO_WAIT_UPDATE);
    add(DO_RATE_IS, 1);
    add(DO_RELOADED);
    add(DO_REGISTERS);
    add(DO_TICKS, 200);
    // RATE written during a core reset has no effect
    add(DO_RESET_CORE_RATE, 30);
    add(DO_STATUS);
    write(ADDRESS_RATE, 32'h0);
    add(DO_SWITCH);
    add(DO_RATE_IS, 0);
    add(DO_TICKS, 300);
    drain();
    add(DO_REGISTERS);
  endfunction

  // transmit stopped in a steady tone: the slots still in the magnitude and envelope stages
  // leave with the supply level and gains of their own envelope
  function void build_stop_in_flight();
    write_flat_tables(16'hA000, 16'h0000);
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
    add(DO_TONE, 1000);
    traffic(100, 0);
    for (int stop = 0; stop < 3; stop++) begin
      transmit(1);
      add(DO_TICKS, random_range(80, 160));
      drain();
    end
    add(DO_TONE, 0);
    traffic(0, 0);
  endfunction

  // an update requested with the stop waits for the slow ramp to end; the drive is watched
  // for steps in every cycle
  function void build_update_after_ramp();
    // idle slots meet a zero point, so the ramp starts before the stop
    write_flat_tables(16'hC000, 16'h0000);
    settings_update(enable_mask(), {16'h0010, 16'hFFFF}, 32'h0, 1'b0);
    add(DO_TONE, 1000);
    traffic(100, 0);
    transmit(1);
    add(DO_TICKS, 200);
    add(DO_RAMP_WATCH, 1);
    traffic(0, 0);
    add(DO_TICKS, 20);
    write(ADDRESS_CONTROL, 32'h2);
    add(DO_WAIT_UPDATE);
    add(DO_STATUS);
    add(DO_RAMP_WATCH, 0);
    // a zero fall step counts as one once the flag is clear
    write_flat_tables(16'h0800, 16'h0000);
    settings_update(enable_mask(), {16'h0000, 16'hFFFF}, 32'h0, 1'b0);
    traffic(100, 0);
    transmit(1);
    add(DO_TICKS, 200);
    add(DO_RAMP_WATCH, 1);
    traffic(0, 0);
    add(DO_TICKS, 20);
    write(ADDRESS_CONTROL, 32'h2);
    add(DO_WAIT_UPDATE);
    add(DO_STATUS);
    add(DO_RAMP_WATCH, 0);
    add(DO_TONE, 0);
  endfunction

  // RATE written once in each clk_cfg cycle after both pins rise, through the core hold
  function void build_rate_at_release();
    write_flat_tables(16'h4000, 16'h0000);
    add(DO_RATE_AT_RELEASE);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 200);
    traffic(0, 0);
    add(DO_TICKS, 40);
    drain();
  endfunction

  // a core reset in each cycle of a switch to narrow
  function void build_switch_interrupted();
    write_flat_tables(16'h6000, 16'h0000);
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
    add(DO_SWITCH_INTERRUPTED, -3, 14);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 200);
    traffic(0, 0);
    add(DO_TICKS, 40);
    drain();
  endfunction

  function void build_registers();
    regions = '{3'd0, 3'd1};
    magnitude_words = 2;
    // reserved bits, unmapped addresses and write-only tables
    write(ADDRESS_ENABLE, 32'hFFFF_FFFF);
    write(ADDRESS_DELAY, 32'hFFFF_FFFF);
    write(ADDRESS_RATE, 32'hFFFF_FFFE);
    write(ADDRESS_ID, 32'h0);
    write(16'h0007, 32'hFFFF_FFFF);
    add(DO_REGISTERS);
    add(DO_EXPECT, 16'h0007, 0);
    add(DO_EXPECT, 16'h0800, 0);
    add(DO_EXPECT, 16'h1000, 0);
    add(DO_EXPECT, 16'h4001, 0);
    add(DO_EXPECT, 16'hFFFF, 0);
    // high halves with no low half since the register-port reset
    write_tables(4, 0);
    add(DO_RESET_CFG, 8);
    add(DO_NS, 40);
    write(16'h1001, {random_point(), random_point()});
    write(16'h4001, {random_gain(0), random_gain(0)});
    // transmit enable set while the update is in flight
    write(ADDRESS_SLEW, {16'd500, 16'd700});
    write(ADDRESS_CONTROL, 32'h2);
    write(ADDRESS_CONTROL, 32'h1);
    traffic(100, 100);
    add(DO_WAIT_UPDATE);
    add(DO_TICKS, 400);
    // a rate written while transmitting waits for transmit off, and so does its update
    write(ADDRESS_RATE, 32'h1);
    write(ADDRESS_CONTROL, 32'h3);
    // shadow writes and a second update while it waits
    write(ADDRESS_DELAY, 32'h0003_0201);
    write(ADDRESS_ENABLE, 32'h0);
    write(ADDRESS_CONTROL, 32'h3);
    add(DO_EXPECT, ADDRESS_DELAY, 0);
    add(DO_EXPECT, ADDRESS_ENABLE, enable_mask());
    add(DO_EXPECT, ADDRESS_CONTROL, 3);
    add(DO_TICKS, 300);
    add(DO_STATUS_BIT, 2, 0);
    transmit(0);
    add(DO_WAIT_UPDATE);
    add(DO_RATE_IS, 1);
    transmit(1);
    add(DO_TICKS, 300);
    drain();
    add(DO_REGISTERS);
  endfunction

endclass

module colfax_dpd_tb;
  import colfax_model::*;

  // clocks

  real wide_period = 0.678168;
  real narrow_period = 1.017253;
  real cfg_period = 10.0;
  real scan_period = 10.0;
  real wide_phase = 0.113;
  real narrow_phase = 0.271;
  real cfg_phase = 1.307;
  real scan_phase = 3.731;

  bit clk_wb = 0;
  bit clk_nb = 0;
  bit clk_cfg = 0;
  bit scan_clk = 0;
  bit clocks_ready = 0;

  initial begin
    wait (clocks_ready);
    #(wide_phase);
    forever #(wide_period / 2) clk_wb = ~clk_wb;
  end

  initial begin
    wait (clocks_ready);
    #(narrow_phase);
    forever #(narrow_period / 2) clk_nb = ~clk_nb;
  end

  initial begin
    wait (clocks_ready);
    #(cfg_phase);
    forever #(cfg_period / 2) clk_cfg = ~clk_cfg;
  end

  initial begin
    wait (clocks_ready);
    #(scan_phase);
    forever #(scan_period / 2) scan_clk = ~scan_clk;
  end

  // last rising edges, for pin changes placed between clock edges
  realtime wide_rise = 0.0;
  realtime wide_rise_period = 0.0;
  realtime cfg_rise = 0.0;

  always @(posedge clk_wb) begin
    if (wide_rise > 0.0) wide_rise_period = $realtime - wide_rise;
    wide_rise = $realtime;
  end

  always @(posedge clk_cfg) cfg_rise = $realtime;

  function automatic realtime next_wide_rise(realtime after);
    realtime rise;
    rise = wide_rise;
    while (rise <= after) rise += wide_rise_period;
    return rise;
  endfunction

  // design

  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  logic [31:0] west_a_data = 0;
  logic west_a_valid = 0;
  logic [31:0] west_b_data = 0;
  logic west_b_valid = 0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [15:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [11:0] scan_in = 0;

  wire [31:0] east_a_data;
  wire east_a_valid;
  wire [31:0] east_b_data;
  wire east_b_valid;
  wire [11:0] east_supply;
  wire east_supply_valid;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [11:0] scan_out;

  colfax_dpd dut (
    .west_a_data(west_a_data),
    .west_a_valid(west_a_valid),
    .west_b_data(west_b_data),
    .west_b_valid(west_b_valid),
    .east_a_data(east_a_data),
    .east_a_valid(east_a_valid),
    .east_b_data(east_b_data),
    .east_b_valid(east_b_valid),
    .east_supply(east_supply),
    .east_supply_valid(east_supply_valid),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk_wb(clk_wb),
    .clk_nb(clk_nb),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, message);
    $error("%s", message);
  endfunction

  // candidate cycle models

  localparam int MAXIMUM_CANDIDATES = 400;

  colfax_tables tables;
  colfax_script script;
  colfax_core candidates[$];
  bit compare_on = 0;
  bit step_narrow = 0;
  longint ticks = 0;
  longint dp_edges = 0;
  int merge_countdown = 0;

  always @(posedge clk_wb) if (!step_narrow) dp_edges++;
  always @(posedge clk_nb) if (step_narrow) dp_edges++;

  function automatic void merge();
    colfax_core kept[$];
    foreach (candidates[i]) begin
      bit duplicate;
      duplicate = 0;
      foreach (kept[j])
        if (!duplicate && kept[j].same(candidates[i])) duplicate = 1;
      if (!duplicate) kept.push_back(candidates[i]);
    end
    candidates = kept;
  endfunction

  // one event at any edge from low to high, one candidate for each
  function automatic void branch(event_kind_t kind, longint low, longint high, bit value,
                                 settings_t update);
    colfax_core next[$];
    if (low <= candidates[0].now) low = candidates[0].now + 1;
    foreach (candidates[i])
      for (longint at = low; at <= high; at++) begin
        colfax_core other;
        other = candidates[i].copy();
        other.schedule(at, kind, value, update);
        next.push_back(other);
      end
    candidates = next;
    if (candidates.size() > MAXIMUM_CANDIDATES) begin
      merge();
      if (candidates.size() > MAXIMUM_CANDIDATES) begin
        fail($sformatf("%0d candidate models, more than the bench can follow", candidates.size()));
        finish_run();
      end
    end
  endfunction

  // each candidate either with or without an event at one edge
  function automatic void branch_either(event_kind_t kind, longint at, settings_t update);
    colfax_core next[$];
    foreach (candidates[i]) begin
      colfax_core other;
      other = candidates[i].copy();
      other.schedule(at, kind, 1'b1, update);
      next.push_back(candidates[i]);
      next.push_back(other);
    end
    candidates = next;
  endfunction

  function automatic string describe(colfax_core model);
    return $sformatf(
        "expected a %h/%b b %h/%b supply %h/%b, design a %h/%b b %h/%b supply %h/%b",
        model.east_a, model.east_a_valid, model.east_b, model.east_b_valid, model.east_supply,
        model.east_supply_valid, east_a_data, east_a_valid, east_b_data, east_b_valid,
        east_supply, east_supply_valid);
  endfunction

  function automatic bit agrees(colfax_core model);
    return east_a_data === model.east_a && east_a_valid === model.east_a_valid &&
           east_b_data === model.east_b && east_b_valid === model.east_b_valid &&
           east_supply === model.east_supply && east_supply_valid === model.east_supply_valid;
  endfunction

  // traffic

  int traffic_percent[2] = '{0, 0};
  int magnitude_limit[2] = '{2047, 2047};
  int tone_amplitude = 0;
  int tone_phase = 0;
  bit full_scale = 0;
  bit garbage_when_idle = 1;
  longint single_shot = -1;

  // figures
  longint window_start = -1;
  longint window_end = -1;
  longint window_samples = 0;
  longint probe_tick = -1;
  longint probe_seen[3] = '{-1, -1, -1};

  // eight phases of a steady tone, one magnitude within the CORDIC's ripple
  function automatic bit [31:0] tone_sample();
    int diagonal;
    bit [15:0] i_part, q_part;
    diagonal = (tone_amplitude * 7071 + 5000) / 10000;
    case (tone_phase)
      0: begin i_part = 16'(tone_amplitude); q_part = 16'd0; end
      1: begin i_part = 16'(diagonal); q_part = 16'(diagonal); end
      2: begin i_part = 16'd0; q_part = 16'(tone_amplitude); end
      3: begin i_part = 16'(-diagonal); q_part = 16'(diagonal); end
      4: begin i_part = 16'(-tone_amplitude); q_part = 16'd0; end
      5: begin i_part = 16'(-diagonal); q_part = 16'(-diagonal); end
      6: begin i_part = 16'd0; q_part = 16'(-tone_amplitude); end
      default: begin i_part = 16'(diagonal); q_part = 16'(-diagonal); end
    endcase
    tone_phase = (tone_phase + 1) % 8;
    return {i_part, q_part};
  endfunction

  function automatic bit [31:0] random_sample(int band);
    bit [31:0] sample;
    if (band == 0 && tone_amplitude > 0) return tone_sample();
    if (full_scale) begin
      case (script.random_range(0, 7))
        0: sample = {16'h7FFF, 16'h0000};
        1: sample = {16'h8000, 16'h8000};
        2: sample = {16'h0000, 16'h8000};
        3: sample = {16'h7FFF, 16'h7FFF};
        4: sample = {16'h8000, 16'h7FFF};
        default: begin
          sample[31:16] = 16'(script.random_range(28000, 32767));
          sample[15:0] = 16'(script.random_range(28000, 32767));
          if (script.random_word() % 2) sample[31:16] = -sample[31:16];
          if (script.random_word() % 2) sample[15:0] = -sample[15:0];
        end
      endcase
      return sample;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      int radius;
      radius = (magnitude_limit[band] * 10) / 24 + 1;
      sample = {16'(script.random_range(-radius, radius)), 16'(script.random_range(-radius, radius))};
      if (cordic_magnitude(sample) <= magnitude_limit[band]) return sample;
    end
    return 32'h0;
  endfunction

  function automatic void drive_west();
    bit valid[2];
    bit [31:0] sample[2];
    for (int b = 0; b < 2; b++) begin
      if (single_shot >= 0) valid[b] = ticks == single_shot;
      else valid[b] = script.random_range(1, 100) <= traffic_percent[b];
      if (valid[b]) sample[b] = random_sample(b);
      else sample[b] = garbage_when_idle ? script.random_word() : 32'h0;
    end
    west_a_valid <= valid[0];
    west_a_data <= sample[0];
    west_b_valid <= valid[1];
    west_b_data <= sample[1];
  endfunction

  // ramp watch: the drive falls by at most its step a cycle, and is valid while not zero
  bit ramp_watch = 0;
  int ramp_fall = 1;
  bit [11:0] previous_supply = 0;

  function automatic void watch_ramp();
    if (ramp_watch && !finished) begin
      if (east_supply < previous_supply && previous_supply - east_supply > ramp_fall)
        fail($sformatf("ramp: drive fell from %h to %h at model edge %0d, by at most %0d expected",
                       previous_supply, east_supply, candidates[0].now, ramp_fall));
      if (east_supply != 0 && east_supply_valid !== 1'b1)
        fail($sformatf("ramp: drive %h with its valid low at model edge %0d", east_supply,
                       candidates[0].now));
    end
    previous_supply = east_supply;
  endfunction

  function automatic void tick();
    colfax_core kept[$];
    ticks++;
    foreach (candidates[i])
      candidates[i].step(west_a_data, west_a_valid, west_b_data, west_b_valid);
    watch_ramp();

    if (compare_on && !finished) begin
      foreach (candidates[i]) if (agrees(candidates[i])) kept.push_back(candidates[i]);
      if (kept.size() == 0) begin
        fail($sformatf("east outputs at model edge %0d (%0d candidates): %s", candidates[0].now,
                       candidates.size(), describe(candidates[0])));
        finish_run();
      end else candidates = kept;
    end
    // Once the chains are stitched, scan_out shows each chain's last flip-flop, so it is
    // judged only for being known; the scan shift simulation checks its values.
    if ($isunknown(scan_out)) begin
      fail($sformatf("scan_out %h unknown while scan is off", scan_out));
      finish_run();
    end

    if (candidates.size() > 1) begin
      merge_countdown--;
      if (merge_countdown <= 0) begin
        merge();
        merge_countdown = 8;
      end
    end

    // figures from the design's own outputs
    if (ticks > window_start && ticks <= window_end && east_a_valid === 1'b1) window_samples++;
    if (probe_tick >= 0) begin
      if (east_a_valid === 1'b1 && probe_seen[0] < 0) probe_seen[0] = ticks - probe_tick;
      if (east_b_valid === 1'b1 && probe_seen[1] < 0) probe_seen[1] = ticks - probe_tick;
      if (east_supply_valid === 1'b1 && probe_seen[2] < 0) probe_seen[2] = ticks - probe_tick;
    end

    drive_west();
  endfunction

  always @(negedge clk_wb) if (!step_narrow) tick();
  always @(negedge clk_nb) if (step_narrow) tick();

  task automatic wait_ticks(int count);
    longint target;
    target = ticks + count;
    while (ticks < target) @(negedge clk_cfg or negedge clk_wb or negedge clk_nb);
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // datapath edges in one clk_cfg cycle, rounded up
  function automatic int cfg_edges();
    return step_narrow ? 10 : 15;
  endfunction

  // a switch completes within eight clk_nb cycles, then the core sees the new rate
  function automatic int switch_edges();
    return step_narrow ? 8 + 4 : 12 + 4;
  endfunction

  // register port

  longint cfg_cycles = 0;
  realtime access_taken = 0.0;
  bit previous_ack = 0;
  int first_access_edges = -1;

  bit request_sampled = 0;

  always @(posedge clk_cfg) begin
    cfg_cycles++;
    request_sampled = cfg_req === 1'b1;
  end

  always @(negedge clk_cfg) begin
    if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0 && rst_cfg_n === 1'b1)
      fail($sformatf("cfg_rdata %h without an acknowledge", cfg_rdata));
    if (cfg_ack === 1'b1 && previous_ack) fail("cfg_ack high for two cycles");
    if (cfg_ack === 1'b1 && !request_sampled) fail("cfg_ack without a request");
    if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1 && rst_cfg_n === 1'b1) fail("cfg_ack unknown");
    previous_ack = cfg_ack === 1'b1;
  end

  // shadow registers as the bench expects them
  bit [31:0] shadow_enable;
  bit [31:0] shadow_slew;
  bit [31:0] shadow_delay;
  bit shadow_rate;
  bit control_transmit = 0;
  bit update_busy = 0;
  bit live_switch = 0;
  bit current_narrow = 0;
  // set while a directed sequence judges the outputs itself; the models are settled after it
  bit models_held = 0;

  function automatic settings_t shadow_settings();
    settings_t value;
    value.enable = shadow_enable;
    value.slew = shadow_slew;
    value.delay = shadow_delay;
    value.narrow = shadow_rate;
    return value;
  endfunction

  function automatic void shadows_to_reset();
    shadow_enable = enable_mask();
    shadow_slew = 32'hFFFF_FFFF;
    shadow_delay = 32'h0;
    shadow_rate = current_narrow;
  endfunction

  // effect of a write sampled at this clk_cfg edge
  function automatic void write_sampled(bit [15:0] address, bit [31:0] data);
    longint now_edge;
    now_edge = dp_edges;
    if (tables.write(address, data)) return;
    case (address)
      ADDRESS_CONTROL: begin
        if (data[0] != control_transmit && !models_held)
          branch(EVENT_ENABLE, now_edge + 1, now_edge + 6, data[0], shadow_settings());
        control_transmit = data[0];
        if (data[1] && !update_busy && models_held) update_busy = 1;
        else if (data[1] && !update_busy) begin
          int window;
          window = 6 + cfg_edges();
          // the core transmits only on the new clock, so the bench follows it from the request on
          if (live_switch) begin
            step_narrow = shadow_rate;
            window = 6 + cfg_edges() + switch_edges();
          end
          branch(EVENT_UPDATE, now_edge + 1, now_edge + window, 1'b1, shadow_settings());
          update_busy = 1;
        end
      end
      ADDRESS_ENABLE: if (!update_busy) shadow_enable = data & enable_mask();
      ADDRESS_SLEW: if (!update_busy) shadow_slew = data;
      ADDRESS_DELAY: if (!update_busy) shadow_delay = data & 32'h001F_1F1F;
      ADDRESS_RATE: if (!update_busy) shadow_rate = data[0];
      default: ;
    endcase
  endfunction

  // every register access goes through one process, which keeps the waiting code small
  bit queue_write[$];
  bit [15:0] queue_address[$];
  bit [31:0] queue_data[$];
  int queue_late[$];
  bit [31:0] access_result[int];
  int accesses_issued = 0;
  int accesses_done = 0;

  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, input int late = 0);
    int id;
    id = accesses_issued++;
    queue_write.push_back(write);
    queue_address.push_back(address);
    queue_data.push_back(data);
    queue_late.push_back(late);
    wait (accesses_done > id);
    rdata = access_result[id];
    access_result.delete(id);
  endtask

  initial begin
    forever begin
      bit write;
      bit [15:0] address;
      bit [31:0] data;
      int late;
      int waited;
      wait (queue_write.size() > 0);
      write = queue_write.pop_front();
      address = queue_address.pop_front();
      data = queue_data.pop_front();
      late = queue_late.pop_front();
      waited = 0;
      @(negedge clk_cfg);
      cfg_req <= 1'b1;
      cfg_write <= write;
      cfg_addr <= address;
      cfg_wdata <= data;
      if (late < 0) begin
        // a write that a register-port reset may cut: its acknowledge is not checked
        @(negedge clk_cfg);
        cfg_req <= 1'b0;
        @(negedge clk_cfg);
      end else begin
        forever begin
          @(posedge clk_cfg);
          if (write && waited == 0 && late == 0) write_sampled(address, data);
          @(negedge clk_cfg);
          if (cfg_ack === 1'b1) begin
            access_taken = $realtime - cfg_period / 2;
            break;
          end
          waited++;
          if (waited > late) begin
            fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
            break;
          end
        end
        if (late > 0) begin
          first_access_edges = waited;
          if (write && !models_held) fail("bench error: late writes are not followed");
        end
        access_result[accesses_done] = cfg_rdata;
      end
      cfg_req <= 1'b0;
      cfg_write <= script.random_word();
      cfg_addr <= script.random_word();
      cfg_wdata <= script.random_word();
      if (!access_result.exists(accesses_done)) access_result[accesses_done] = 0;
      accesses_done++;
    end
  end

  task automatic cfg_read_word(bit [15:0] address, output bit [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic read_status(output bit [31:0] status);
    cfg_read_word(ADDRESS_STATUS, status);
  endtask

  // status read after every crossing has settled: keeps the candidates that agree with it
  task automatic check_status();
    bit [31:0] status;
    colfax_core kept[$];
    read_status(status);
    if (status[31:5] != 0) fail($sformatf("STATUS reserved bits %h", status));
    if (status[1] != update_busy) fail($sformatf("STATUS.UPDATE_BUSY %b", status[1]));
    foreach (candidates[i])
      if (status[0] == !candidates[i].reported_off() && status[2] == candidates[i].settings.narrow &&
          status[3] == candidates[i].in_reset && status[4] == candidates[i].configured)
        kept.push_back(candidates[i]);
    if (kept.size() == 0)
      fail($sformatf("STATUS %h, expected active %b narrow %b reset %b configured %b", status,
                     !candidates[0].reported_off(), candidates[0].settings.narrow,
                     candidates[0].in_reset, candidates[0].configured));
    else candidates = kept;
  endtask

  // poll CONTROL until the update handshake has completed, then follow the rate
  task automatic wait_update();
    bit [31:0] control;
    int polls;
    polls = 0;
    do begin
      wait_ns(40.0);
      cfg_read_word(ADDRESS_CONTROL, control);
      polls++;
      if (control[0] != control_transmit) fail($sformatf("CONTROL reads %h", control));
    end while (control[1] && polls < 200);
    if (control[1]) fail("update handshake did not complete");
    update_busy = 0;
    wait_ns(60.0);
    check_status();
    current_narrow = candidates[0].settings.narrow;
    foreach (candidates[i])
      if (candidates[i].settings.narrow != current_narrow) fail("candidates disagree on the rate");
    step_narrow = current_narrow;
  endtask

  // an update that changes the rate while transmit is enabled and the core is off
  task automatic switch_update();
    bit [31:0] control;
    bit [31:0] status;
    bit narrow;
    int polls;
    narrow = shadow_rate;
    if (narrow == current_narrow) fail("bench error: the update changes no rate");
    live_switch = 1;
    cfg_access(1'b1, ADDRESS_CONTROL, {30'h0, 1'b1, control_transmit}, control);
    live_switch = 0;
    // the new rate shows in STATUS by the first read of UPDATE as 0
    polls = 0;
    do begin
      cfg_read_word(ADDRESS_CONTROL, control);
      polls++;
    end while (control[1] && polls < 400);
    read_status(status);
    if (control[1]) fail("update handshake did not complete");
    else if (status[2] != narrow)
      fail($sformatf("STATUS %h when UPDATE first reads 0, expected RATE_NARROW %b", status, narrow));
    wait_update();
  endtask

  task automatic wait_drained();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      wait_ns(60.0);
      read_status(status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) fail("transmit did not drain");
    wait_ns(40.0);
  endtask

  // resets

  // macro contents survive every reset
  function automatic void start_models();
    colfax_core first;
    if (tables == null) tables = new();
    tables.clear();
    first = new(tables);
    if (candidates.size() > 0) first.now = candidates[0].now;
    first.in_reset = 1;
    candidates.delete();
    candidates.push_back(first);
  endfunction

  task automatic reset_core(int cycles);
    bit busy;
    longint at;
    busy = update_busy;
    rst_core_n = 0;
    // RATE follows the current rate while the core is in reset
    shadow_rate = current_narrow;
    at = dp_edges;
    branch(EVENT_RESET, at + 1, at + 5, 1'b0, shadow_settings());
    if (busy) branch_either(EVENT_REQUEST, at + 5, shadow_settings());
    wait_ns(cycles * cfg_period);
    rst_core_n = 1;
    branch(EVENT_RELEASE, dp_edges + 2, dp_edges + 6, 1'b0, shadow_settings());
  endtask

  task automatic reset_cfg(int cycles);
    longint at;
    at = dp_edges;
    rst_cfg_n = 0;
    if (control_transmit)
      branch(EVENT_ENABLE, at + 1, at + 4 * cfg_edges() + 6, 1'b0, shadow_settings());
    // the core either took the request before the withdrawal or never does
    if (update_busy) begin
      colfax_core next[$];
      foreach (candidates[i]) begin
        colfax_core other;
        other = candidates[i].copy();
        other.cancel_update();
        next.push_back(candidates[i]);
        next.push_back(other);
      end
      candidates = next;
    end
    control_transmit = 0;
    update_busy = 0;
    tables.staging = 0;
    wait_ns(cycles * cfg_period);
    rst_cfg_n = 1;
    shadows_to_reset();
  endtask

  // a RATE write while the port sees the core in reset has no effect
  task automatic reset_core_rate(int cycles);
    bit [31:0] status;
    bit [31:0] data;
    bit other;
    int polls;
    other = !current_narrow;
    fork
      reset_core(cycles);
      begin
        polls = 0;
        do begin
          read_status(status);
          polls++;
        end while (!status[3] && polls < 20);
        if (!status[3]) fail("STATUS.CORE_RESET did not rise");
        cfg_access(1'b1, ADDRESS_RATE, {31'h0, other}, data);
        shadow_rate = current_narrow;
        expect_read(ADDRESS_RATE, {31'h0, current_narrow});
        read_status(status);
        if (!status[3]) fail("bench error: the core reset ended before RATE was read back");
      end
    join
    polls = 0;
    do begin
      wait_ns(20.0);
      read_status(status);
      polls++;
    end while (status[3] && polls < 20);
    if (status[3]) fail("STATUS.CORE_RESET did not fall");
    wait_ns(40.0);
    shadow_rate = current_narrow;
    check_registers();
  endtask

  // both pins together: the clocks stop, restart on clk_wb and the core stays in reset
  task automatic reset_both(int cycles);
    compare_on = 0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    control_transmit = 0;
    update_busy = 0;
    wait_ns(cycles * cfg_period);
    if (east_a_valid !== 1'b0 || east_b_valid !== 1'b0 || east_a_data !== 0 || east_b_data !== 0)
      fail($sformatf("east outputs during both resets: %s", describe(candidates[0])));
    rst_cfg_n = 1;
    rst_core_n = 1;
    current_narrow = 0;
    step_narrow = 0;
    start_models();
    shadows_to_reset();
    branch(EVENT_RELEASE, dp_edges + 1, dp_edges + 1, 1'b0, shadow_settings());
  endtask

  // rst_core_n rises a short time after rst_cfg_n falls, each pin low for 80 ns; placement 0
  // starts the overlap just after a clk_nb edge, 1 at a random phase, 2 around a clk_cfg edge
  task automatic reset_overlap(int placement, int overlap_ps);
    real overlap;
    realtime cfg_fall;
    bit controller;
    longint at;
    overlap = overlap_ps / 1000.0;
    rst_core_n = 0;
    at = dp_edges;
    branch(EVENT_RESET, at + 1, at + 5, 1'b0, shadow_settings());
    wait_ns(8 * cfg_period - overlap);
    // no pin edge within 50 ps of a clk_cfg edge, where the outcome would be a race
    case (placement)
      0: begin
        do begin
          @(posedge clk_nb);
          #(0.1);
        end while (cfg_rise + cfg_period - $realtime < overlap + 0.3 ||
                   $realtime - cfg_rise < 0.3);
      end
      1: begin
        wait_ns(0.001 * script.random_range(0, 9999));
        while ($realtime - cfg_rise < 0.05 ||
               (cfg_rise + cfg_period - $realtime - overlap < 0.05 &&
                cfg_rise + cfg_period - $realtime - overlap > -0.05))
          wait_ns(0.1);
      end
      default: begin
        @(posedge clk_cfg);
        wait_ns(cfg_period - overlap / 2);
      end
    endcase
    cfg_fall = $realtime;
    rst_cfg_n = 0;
    wait_ns(overlap);
    rst_core_n = 1;
    controller = cfg_rise > cfg_fall;
    if (controller)
      $display("pin overlap of %0.3f ns at %0t: a clk_cfg edge inside, the controller resets",
               overlap, cfg_fall);
    else $display("pin overlap of %0.3f ns at %0t: no clk_cfg edge inside", overlap, cfg_fall);
    if (controller) begin
      compare_on = 0;
      current_narrow = 0;
      step_narrow = 0;
      start_models();
      branch(EVENT_RELEASE, dp_edges + 1, dp_edges + 1, 1'b0, shadow_settings());
    end else begin
      branch(EVENT_RELEASE, dp_edges + 2, dp_edges + 6, 1'b0, shadow_settings());
    end
    control_transmit = 0;
    update_busy = 0;
    tables.staging = 0;
    wait_ns(8 * cfg_period - overlap);
    rst_cfg_n = 1;
    shadows_to_reset();
    wait_ns(300.0);
    if (controller) begin
      merge();
      compare_on = 1;
    end
    check_status();
    check_registers();
  endtask

  // one model, configured and idle, for the end of a sequence that held the models
  function automatic void settle_models(settings_t loaded, bit narrow);
    colfax_core model;
    model = new(tables);
    model.now = candidates[0].now;
    model.settle(loaded, narrow);
    candidates.delete();
    candidates.push_back(model);
    current_narrow = narrow;
    step_narrow = narrow;
    models_held = 0;
    compare_on = 1;
  endfunction

  // wait for the update handshake to complete, polling CONTROL
  task automatic update_done(string what);
    bit [31:0] control;
    int polls;
    polls = 0;
    do begin
      wait_ns(40.0);
      cfg_read_word(ADDRESS_CONTROL, control);
      polls++;
    end while (control[1] && polls < 60);
    if (control[1]) fail($sformatf("%s: the update was not acknowledged", what));
    update_busy = 0;
    wait_ns(60.0);
  endtask

  // RATE written at one clk_cfg edge after both pins rise and read back at once. STATUS is read
  // two edges before the write (once the port takes requests) and two after the read-back, and
  // CORE_RESET falls only once, so the two reads bound what the port saw at the write.
  task automatic rate_at_release();
    int clear;
    bit narrow;
    clear = 0;
    narrow = 0;
    models_held = 1;
    for (int write_edge = 3; write_edge < 40 && clear < 2 && !finished; write_edge++) begin
      bit [31:0] earlier, following, rate, later, status, data;
      realtime released;
      int polls;
      string what;
      what = $sformatf("RATE written at clk_cfg edge %0d after both pins rose", write_edge);
      @(negedge clk_cfg);
      wait_ns(1.0);
      reset_both(8);
      released = $realtime;
      // a request queued just after a falling edge is taken at the second rising edge after it
      earlier = 32'hFFFF_FFFF;
      if (write_edge >= 5) begin
        wait_ns(cfg_period * (write_edge - 4) - 0.5);
        cfg_access(1'b0, ADDRESS_STATUS, 32'h0, earlier, 3);
        cfg_access(1'b1, ADDRESS_RATE, 32'h1, data);
      end else begin
        wait_ns(cfg_period * (write_edge - 2) - 0.5);
        cfg_access(1'b1, ADDRESS_RATE, 32'h1, data, 3);
      end
      if (int'((access_taken - released) / cfg_period + 0.5) != write_edge)
        fail($sformatf("bench error: %s, taken %0t after the pins rose", what,
                       access_taken - released));
      cfg_read_word(ADDRESS_RATE, rate);
      read_status(following);
      $display("%s: STATUS %h before, RATE %h, STATUS %h after", what, earlier, rate, following);
      if (earlier[3] === 1'b0 && rate !== 32'h1)
        fail($sformatf("%s, after the port saw the core out of reset: RATE %h, expected 1", what,
                       rate));
      if (following[3] === 1'b1 && rate !== 32'h0)
        fail($sformatf("%s, while the port saw the core in reset: RATE %h, expected 0", what, rate));
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[3] && polls < 40);
      if (status[3]) fail($sformatf("%s: STATUS.CORE_RESET did not fall", what));
      cfg_read_word(ADDRESS_RATE, later);
      if (later !== rate)
        fail($sformatf("%s: RATE %h, then %h once the core had left reset", what, rate, later));
      cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
      update_done(what);
      read_status(status);
      if (status[2] !== later[0] || status[4] !== 1'b1 || status[3] !== 1'b0)
        fail($sformatf("%s: STATUS %h after the update, expected RATE_NARROW %b and CONFIGURED",
                       what, status, later[0]));
      narrow = status[2];
      if (earlier[3] === 1'b0) clear++;
    end
    shadow_rate = narrow;
    settle_models(shadow_settings(), narrow);
  endtask

  // a core reset in wide cycle k of an update that switches to narrow, counted from the first
  // clk_wb edge after the clk_cfg edge that takes the update. The request and the reset both
  // cross into the core through two flip-flops, so the start may lie at k = -1 or 0 and either
  // rate is accepted there. A late reset can meet the acknowledge and leave the core
  // unconfigured, so CONFIGURED is judged up to k = 4.
  task automatic switch_interrupted(int first, int last);
    int last_wide;
    int first_narrow;
    last_wide = first - 1;
    first_narrow = last + 1;
    models_held = 1;
    compare_on = 0;
    for (int k = first; k <= last && !finished; k++) begin
      bit [31:0] status, rate, data;
      bit narrow;
      string what;
      what = $sformatf("core reset in wide cycle %0d of a switch to narrow", k);
      cfg_access(1'b1, ADDRESS_RATE, 32'h1, data);
      fork
        cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
        begin
          realtime taken;
          realtime fall;
          @(negedge clk_cfg);
          taken = $realtime + cfg_period / 2;
          fall = next_wide_rise(taken) + (k + 0.5) * wide_rise_period;
          #(fall - $realtime);
          rst_core_n = 0;
          wait_ns(8 * cfg_period);
          rst_core_n = 1;
        end
      join
      update_done(what);
      read_status(status);
      cfg_read_word(ADDRESS_RATE, rate);
      narrow = status[2];
      $display("%s: STATUS %h, RATE %h", what, status, rate);
      if (status[3] !== 1'b0 || status[1:0] !== 2'b00 || (k <= 4 && status[4] !== 1'b1))
        fail($sformatf("%s: STATUS %h, expected out of reset, idle%s", what, status,
                       k <= 4 ? " and configured" : ""));
      if (rate[0] !== narrow) fail($sformatf("%s: RATE %h with RATE_NARROW %b", what, rate, narrow));
      if (narrow) begin
        if (first_narrow > last) first_narrow = k;
        if (k <= -2) fail($sformatf("%s, before the core could take the update: rate narrow", what));
      end else begin
        last_wide = k;
        if (k >= 1) fail($sformatf("%s, after the switch started: rate wide, expected narrow", what));
      end
      // configured and wide again for the next cycle
      cfg_access(1'b1, ADDRESS_RATE, 32'h0, data);
      cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
      update_done(what);
      read_status(status);
      if (status[4:2] !== 3'b100) fail($sformatf("%s: STATUS %h after the update back to wide", what,
                                                 status));
    end
    $display("switch interrupted: wide up to cycle %0d, narrow from cycle %0d", last_wide,
             first_narrow);
    if (last_wide > first_narrow)
      fail($sformatf("switch interrupted: wide at cycle %0d after narrow at cycle %0d", last_wide,
                     first_narrow));
    shadow_rate = 0;
    settle_models(shadow_settings(), 1'b0);
  endtask

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    $finish;
  endfunction

  task automatic expect_read(bit [15:0] address, bit [31:0] expected);
    bit [31:0] data;
    cfg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic check_registers();
    bit [31:0] expected[7];
    expected = '{ID_VALUE, {30'h0, update_busy, control_transmit}, 32'h0, shadow_enable,
                 shadow_slew, shadow_delay, {31'h0, shadow_rate}};
    for (int address = 0; address < 7; address++)
      if (address != ADDRESS_STATUS) expect_read(16'(address), expected[address]);
  endtask

  task automatic latency_probe(int figure);
    int latency;
    traffic_percent = '{0, 0};
    wait_ticks(150);
    probe_seen = '{-1, -1, -1};
    single_shot = ticks + 1;
    probe_tick = ticks + 1;
    wait_ticks(LATENCY + 40);
    single_shot = -1;
    probe_tick = -1;
    latency = int'(probe_seen[0]);
    if (probe_seen[0] != probe_seen[1] || probe_seen[0] != probe_seen[2])
      fail($sformatf("latency differs between outputs: a %0d b %0d supply %0d", probe_seen[0],
                     probe_seen[1], probe_seen[2]));
    if (latency != LATENCY) fail($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
    if (figure == 0) $display("FIGURE latency_wide_cycles %0d", latency);
    else $display("FIGURE latency_narrow_cycles %0d", latency);
  endtask

  task automatic sustained_window(int length);
    window_samples = 0;
    window_start = ticks;
    window_end = ticks + length;
    wait_ticks(length + 2);
    $display("FIGURE samples_per_cycle %0.4f", real'(window_samples) / real'(length));
    if (window_samples != length) fail("sustained traffic lost samples");
  endtask

  task automatic carry_out();
    for (int n = 0; n < script.operation.size() && !finished; n++) begin
      bit [31:0] first;
      bit [31:0] second;
      bit [31:0] data;
      first = script.first[n];
      second = script.second[n];
      case (script.operation[n])
        DO_WRITE: begin
          cfg_access(1'b1, first[15:0], second, data);
          if (data !== 32'h0) fail($sformatf("write of %h returned data %h", first[15:0], data));
        end
        DO_WRITE_CUT: cfg_access(1'b1, first[15:0], second, data, -1);
        DO_EXPECT: expect_read(first[15:0], second);
        DO_REGISTERS: check_registers();
        DO_STATUS: check_status();
        DO_UPDATE: begin
          cfg_access(1'b1, ADDRESS_CONTROL, {30'h0, 1'b1, control_transmit}, data);
          wait_update();
        end
        DO_WAIT_UPDATE: wait_update();
        DO_DRAINED: wait_drained();
        DO_TICKS: wait_ticks(first);
        DO_NS: wait_ns(real'(first));
        DO_TRAFFIC: traffic_percent = '{int'(first), int'(second)};
        DO_PROBE: latency_probe(first);
        DO_WINDOW: sustained_window(first);
        DO_RESET_CORE: begin
          // the reset may start inside the register access just before it
          if (second > 0) wait_ns(real'(second));
          reset_core(first);
        end
        DO_RESET_CFG: begin
          if (second > 0) wait_ns(real'(second));
          reset_cfg(first);
        end
        DO_RESET_BOTH: reset_both(first);
        DO_RESUME: begin
          // the clock has restarted and the core has left its reset
          merge();
          compare_on = 1;
        end
        DO_CONFIGURE: if (!candidates[0].configured) begin
          cfg_access(1'b1, ADDRESS_CONTROL, {30'h0, 1'b1, control_transmit}, data);
          wait_update();
        end
        DO_LATE_ID: begin
          cfg_access(1'b0, ADDRESS_ID, 32'h0, data, 3);
          if (data !== ID_VALUE) fail("ID in the first cycle after the register-port reset");
          $display("first access after the register-port reset: acknowledged after %0d extra cycles",
                   first_access_edges);
        end
        DO_SWITCH: switch_update();
        DO_RELOADED: shadow_rate = current_narrow;
        DO_RESET_CORE_RATE: reset_core_rate(first);
        DO_RATE_IS: if (step_narrow != first[0]) fail($sformatf("rate is not %0d", first[0]));
        DO_STATUS_BIT: begin
          cfg_read_word(ADDRESS_STATUS, data);
          if (data[first[4:0]] != second[0]) fail($sformatf("STATUS %h", data));
        end
        DO_FULL_SCALE: full_scale = first[0];
        DO_GARBAGE: garbage_when_idle = first[0];
        DO_REGIONS: magnitude_limit = '{int'(first), int'(first)};
        DO_TONE: begin
          tone_amplitude = int'(first);
          tone_phase = 0;
        end
        DO_RAMP_WATCH: begin
          ramp_watch = first[0];
          ramp_fall = int'(shadow_slew[31:20]) + 1;
        end
        DO_OVERLAP: reset_overlap(int'(first), int'(second));
        DO_RATE_AT_RELEASE: rate_at_release();
        DO_SWITCH_INTERRUPTED: switch_interrupted(int'(first), int'(second));
        default: ;
      endcase
    end
  endtask

  task automatic bring_up();
    int hold;
    rst_core_n = 0;
    rst_cfg_n = 0;
    hold = script.random_range(85, 140);
    wait_ns(hold);
    rst_cfg_n = 1;
    wait_ns(script.random_range(0, 30));
    rst_core_n = 1;
    branch(EVENT_RELEASE, dp_edges + 1, dp_edges + 1, 1'b0, shadow_settings());
    // the clock starts and the core stays in reset for 32 clk_wb cycles after it
    wait_ns(200.0);
    merge();
    compare_on = 1;
    check_registers();
    check_status();
  endtask

  // watchdog

  initial begin
    #(60000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // sequences named in +test, separated by commas, run in order after one bring-up; the first
  // name alone seeds the random stream, so a run keeps its stimulus when sequences are appended
  string tests[$];

  function automatic void split_tests();
    int start;
    start = 0;
    for (int n = 0; n <= test.len(); n++)
      if (n == test.len() || test[n] == ",") begin
        tests.push_back(test.substr(start, n - 1));
        start = n + 1;
      end
  endfunction

  initial begin
    int failures;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", wide_period));
    split_tests();
    script = new();
    script.random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0F0F);
    for (int n = 0; n < tests[0].len(); n++)
      script.random_state = script.random_state * 33 + tests[0][n];
    if (script.random_state == 0) script.random_state = 1;
    wide_phase = 0.05 + 0.001 * script.random_range(0, 300);
    narrow_phase = 0.05 + 0.001 * script.random_range(0, 500);
    cfg_phase = 1.0 + 0.001 * script.random_range(0, 4000);
    scan_in = script.random_word();
    clocks_ready = 1;

    failures = self_test();
    if (failures != 0) fail($sformatf("model self-test: %0d failures", failures));

    start_models();
    current_narrow = 0;
    shadows_to_reset();
    bring_up();

    foreach (tests[n])
      case (tests[n])
        "workload": script.build_workload();
        "narrow": script.build_narrow();
        "transmit": script.build_transmit();
        "enables": script.build_enables();
        "gaps": script.build_gaps();
        "delays": script.build_delays();
        "reset_core": script.build_reset_core();
        "reset_cfg": script.build_reset_cfg();
        "reset_both": script.build_reset_both();
        "pin_overlap": script.build_pin_overlap();
        "full_scale": script.build_full_scale();
        "registers": script.build_registers();
        "rates": script.build_rates();
        "stop_in_flight": script.build_stop_in_flight();
        "update_after_ramp": script.build_update_after_ramp();
        "rate_at_release": script.build_rate_at_release();
        "switch_interrupted": script.build_switch_interrupted();
        default: fail($sformatf("unknown test %s", tests[n]));
      endcase
    carry_out();
    wait_ticks(60);
    $display("run %s: %0d model edges, %0d clk_cfg cycles, %0d candidates at the end", test,
             ticks, cfg_cycles, candidates.size());
    finish_run();
  end

endmodule
