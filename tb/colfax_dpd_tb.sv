`timescale 1ns / 1ps

import colfax_model::*;

// stimulus programs: built without timing, then carried out by the bench's interpreter

typedef enum int {
  DO_WRITE, DO_WRITE_CUT, DO_EXPECT, DO_REGISTERS, DO_STATUS, DO_UPDATE, DO_WAIT_UPDATE,
  DO_DRAINED, DO_TICKS, DO_NS, DO_TRAFFIC, DO_PROBE, DO_WINDOW, DO_RESET_CORE, DO_RESET_CFG,
  DO_RESET_BOTH, DO_CONFIGURE, DO_LATE_ID, DO_RATE_IS, DO_STATUS_BIT, DO_FULL_SCALE,
  DO_GARBAGE, DO_REGIONS, DO_RESUME, DO_SWITCH, DO_RELOADED, DO_RESET_CORE_RATE, DO_TONE,
  DO_RAMP_WATCH, DO_OVERLAP, DO_RATE_AT_RELEASE, DO_SWITCH_INTERRUPTED, DO_OVERTAKEN,
  DO_FIRST_REQUEST, DO_REQUEST_AT_FALL, DO_BOTH_LOW, DO_SWITCH_AT_DRAIN, DO_ACK_AT_DRAIN,
  DO_RESET_IN_UPDATE, DO_UPDATE_WITH_ENABLE, DO_HELD_BOTH, DO_HELD_PORT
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
  // ENABLE bits that the enables sequence clears in each of its updates (+enables_off=HEX)
  bit [31:0] enables_off = 0;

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
      enable &= ~enables_off;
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

  // a switch to narrow whose update waited for the drain, so that it starts at a phase of clk_cfg
  // that the fall step sets, and a core reset sampled just after its start
  function void build_switch_at_drain();
    write_flat_tables(16'h2000, 16'h2000);
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
    transmit(1);
    traffic(100, 100);
    add(DO_SWITCH_AT_DRAIN, 6);
    add(DO_TICKS, 200);
    traffic(0, 0);
    add(DO_TICKS, 40);
    drain();
  endfunction

  // rate updates that wait for the drain, each switch started a little before a clk_cfg edge
  function void build_ack_at_drain();
    write_flat_tables(16'h2000, 16'h2000);
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
    traffic(100, 100);
    add(DO_ACK_AT_DRAIN, 10);
    transmit(1);
    add(DO_TICKS, 200);
    traffic(0, 0);
    add(DO_TICKS, 40);
    drain();
  endfunction

  // one shaping point above the idle point, with gains for every region that a ramp to it passes
  function void write_ramp_tables(bit [15:0] point);
    regions.delete();
    for (int r = 0; r <= point[15:13]; r++) regions.push_back(3'(r));
    magnitude_words = 2;
    write(16'h1000, {point, 16'h0000});
    for (int w = 0; w < 4; w++) begin
      if (w > 0) write(16'h1000 + 2 * w, {point, point});
      write(16'h1000 + 2 * w + 1, {point, point});
    end
    write_gains(1);
    add(DO_REGIONS, 1023);
  endfunction

  // CONTROL 0, SLEW, UPDATE and CONTROL 1 in consecutive accesses while the core drains; the
  // slow fall step keeps the level falling long after transmit enable is set again
  function void build_update_overtaken(bit narrow, bit slow_fall);
    write_ramp_tables(16'hA000);
    settings_update(enable_mask(), slow_fall ? 32'h0040_FFFF : 32'h0800_FFFF, 32'h0, narrow);
    add(DO_RATE_IS, narrow);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 300);
    add(DO_OVERTAKEN, {16'hFFFF, 16'h0400});
    add(DO_TICKS, 400);
    traffic(0, 0);
    add(DO_TICKS, 40);
    drain();
    add(DO_REGISTERS);
  endfunction

  // requests held from the release of rst_cfg_n, of both pins and of rst_core_n
  function void build_first_request();
    write_ramp_tables(16'h6000);
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
    add(DO_FIRST_REQUEST);
    add(DO_REGISTERS);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 300);
    traffic(0, 0);
    add(DO_TICKS, 40);
    drain();
  endfunction

  // requests sampled at the first and the second clk_cfg edge after rst_cfg_n falls
  function void build_request_at_fall();
    write_ramp_tables(16'h6000);
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
    add(DO_REQUEST_AT_FALL);
    add(DO_REGISTERS);
    transmit(1);
    traffic(100, 100);
    add(DO_TICKS, 300);
    traffic(0, 0);
    add(DO_TICKS, 40);
    drain();
    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
  endfunction

  // both pins low for the minimum time in traffic, at each rate
  function void build_both_low();
    write_flat_tables(16'h2000, 16'h0000);
    for (int narrow = 1; narrow >= 0; narrow--) begin
      settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'(narrow));
      transmit(1);
      traffic(100, 100);
      add(DO_TICKS, random_range(150, 250));
      add(DO_BOTH_LOW, 8);
      add(DO_LATE_ID);
      add(DO_NS, 200);
      add(DO_RESUME);
      add(DO_REGISTERS);
      add(DO_STATUS);
      add(DO_UPDATE);
      transmit(1);
      add(DO_TICKS, 200);
      traffic(0, 0);
      add(DO_TICKS, 40);
      drain();
    end
  endfunction

  // core resets at offsets after the clk_cfg edge that takes UPDATE, from a configured core at
  // one rate, with or without a rate change
  function void build_reset_in_update(bit narrow, bit change);
    regions = '{3'd0, 3'd1, 3'd2};
    magnitude_words = 2;
    write_tables(4, 0);
    add(DO_RESET_IN_UPDATE, narrow, change);
  endfunction

  // one write of CONTROL = 3 with the core configured and off, at each rate, with and without a
  // rate change
  function void build_update_with_enable();
    regions = '{3'd0, 3'd1, 3'd2};
    magnitude_words = 2;
    write_tables(4, 0);
    add(DO_UPDATE_WITH_ENABLE);
  endfunction

  // both pins low, or the port's reset inside a long core reset, while an update's acknowledge is
  // high, from a configured, drained core
  function void build_acknowledge_held(bit both);
    regions = '{3'd0, 3'd1, 3'd2};
    magnitude_words = 2;
    write_tables(4, 0);
    add(both ? DO_HELD_BOTH : DO_HELD_PORT);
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
  realtime narrow_rise = 0.0;
  realtime narrow_rise_period = 0.0;
  realtime cfg_rise = 0.0;

  always @(posedge clk_wb) begin
    if (wide_rise > 0.0) wide_rise_period = $realtime - wide_rise;
    wide_rise = $realtime;
  end

  always @(posedge clk_nb) begin
    if (narrow_rise > 0.0) narrow_rise_period = $realtime - narrow_rise;
    narrow_rise = $realtime;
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

  // a rate switch that a candidate started at this edge completes at one edge of its window
  function automatic void branch_switches();
    colfax_core next[$];
    bit started;
    started = 0;
    foreach (candidates[i])
      if (candidates[i].switching && candidates[i].switch_edge == candidates[i].now) started = 1;
    if (!started) return;
    foreach (candidates[i]) begin
      colfax_core model;
      model = candidates[i];
      if (model.switching && model.switch_edge == model.now)
        for (int k = switch_first(); k <= switch_last(); k++) begin
          colfax_core other;
          other = model.copy();
          other.schedule(model.now + k, EVENT_SWITCHED, 1'b1, other.settings);
          next.push_back(other);
        end
      else next.push_back(model);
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

  // A write that sets TX_ENABLE and starts an update raises the enable a clk_cfg cycle after the
  // request, so each candidate sees the enable at an edge of its window no earlier than the request.
  function automatic void branch_update_first(longint low, longint high, longint enable_low,
                                              longint enable_high, settings_t update);
    colfax_core next[$];
    if (low <= candidates[0].now) low = candidates[0].now + 1;
    foreach (candidates[i])
      for (longint at = low; at <= high; at++)
        for (longint on = (enable_low > at ? enable_low : at);
             on <= (enable_high > at ? enable_high : at); on++) begin
          colfax_core other;
          other = candidates[i].copy();
          other.schedule(at, EVENT_UPDATE, 1'b1, update);
          other.schedule(on, EVENT_ENABLE, 1'b1, update);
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
  longint valid_ticks = 0;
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

  // the directed case in progress, named in its failures
  string case_name = "";
  bit case_mismatch = 0;

  function automatic void tick();
    colfax_core kept[$];
    ticks++;
    foreach (candidates[i])
      candidates[i].step(west_a_data, west_a_valid, west_b_data, west_b_valid);
    // event windows follow the models' edge count, which a rate change between edges keeps whole
    if (candidates.size() > 0) dp_edges = candidates[0].now;
    branch_switches();
    watch_ramp();

    if (compare_on && !finished) begin
      foreach (candidates[i]) if (agrees(candidates[i])) kept.push_back(candidates[i]);
      if (kept.size() == 0) begin
        fail($sformatf("%seast outputs at model edge %0d (%0d candidates): %s",
                       case_name == "" ? "" : {case_name, ": "}, candidates[0].now,
                       candidates.size(), describe(candidates[0])));
        // a directed case goes on to its own checks and ends the run after them
        if (case_name == "") finish_run();
        else begin
          compare_on = 0;
          case_mismatch = 1;
        end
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
    if (east_a_valid === 1'b1 || east_b_valid === 1'b1) valid_ticks++;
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

  // A rate switch completes, and the core raises its acknowledge, within eight clk_nb cycles of
  // the edge at which it starts (twelve clk_wb cycles). The old enable falls after the request
  // has crossed into the old clock's domain, the new one rises after that fall has crossed into
  // the new clock's domain, and the core then sees the new rate through its own synchronizer,
  // which takes at least five clk_nb cycles (nine clk_wb cycles) in all.
  function automatic int switch_first();
    return step_narrow ? 5 : 9;
  endfunction

  function automatic int switch_last();
    return step_narrow ? 8 : 12;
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
    acknowledge_crossing();
  end

  // The port lowers the update request once its synchronizer has seen the acknowledge, and
  // the core lowers the acknowledge once it has seen the request low. Each candidate whose
  // acknowledge is high counts the clk_cfg edges that find it, and branches on the edge at
  // which the core then lowers it.
  localparam int SEEN_FIRST = 3;
  localparam int SEEN_LAST = 4;
  localparam int FALL_FIRST = 3;
  localparam int FALL_LAST = 5;

  function automatic void acknowledge_crossing();
    colfax_core next[$];
    foreach (candidates[i]) begin
      colfax_core model;
      model = candidates[i];
      if (!model.acknowledge || model.fall_scheduled || model.acknowledge_edge > dp_edges) begin
        next.push_back(model);
        continue;
      end
      model.acknowledge_seen++;
      if (model.acknowledge_seen >= SEEN_FIRST)
        for (int k = FALL_FIRST; k <= FALL_LAST; k++) begin
          colfax_core other;
          other = model.copy();
          other.schedule(dp_edges + k, EVENT_ACKNOWLEDGE_FALL, 1'b0, other.settings);
          other.fall_scheduled = 1;
          next.push_back(other);
        end
      if (model.acknowledge_seen < SEEN_LAST) next.push_back(model);
    end
    if (next.size() > candidates.size()) begin
      candidates = next;
      merge();
    end else candidates = next;
    if (candidates.size() > MAXIMUM_CANDIDATES) begin
      fail($sformatf("%0d candidate models, more than the bench can follow", candidates.size()));
      finish_run();
    end
  endfunction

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
        bit starts, enable_follows;
        starts = data[1] && !update_busy;
        enable_follows = starts && data[0] && !control_transmit;
        if (data[0] != control_transmit && !models_held && !enable_follows)
          branch(EVENT_ENABLE, now_edge + 1, now_edge + 6, data[0], shadow_settings());
        control_transmit = data[0];
        if (starts && models_held) update_busy = 1;
        else if (starts) begin
          int window;
          window = 6 + cfg_edges();
          // the core transmits only on the new clock, so the bench follows it from the request on
          if (live_switch) step_narrow = shadow_rate;
          if (enable_follows)
            branch_update_first(now_edge + 1, now_edge + window, now_edge + cfg_edges(),
                                now_edge + cfg_edges() + 6, shadow_settings());
          else branch(EVENT_UPDATE, now_edge + 1, now_edge + window, 1'b1, shadow_settings());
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
      fail($sformatf("%sSTATUS %h, expected active %b narrow %b reset %b configured %b",
                     case_name == "" ? "" : {case_name, ": "}, status, !candidates[0].reported_off(),
                     candidates[0].settings.narrow, candidates[0].in_reset,
                     candidates[0].configured));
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

  // the datapath edges after the pin's fall at which a core reset can act
  localparam int RESET_FIRST = 1;
  localparam int RESET_LAST = 5;

  task automatic reset_core(int cycles);
    longint at;
    rst_core_n = 0;
    // RATE follows the current rate while the core is in reset
    shadow_rate = current_narrow;
    at = dp_edges;
    branch(EVENT_RESET, at + RESET_FIRST, at + RESET_LAST, 1'b0, shadow_settings());
    wait_ns(cycles * cfg_period);
    rst_core_n = 1;
    branch(EVENT_RELEASE, dp_edges + 2, dp_edges + 6, 1'b0, shadow_settings());
  endtask

  // The core sees the port's reset and its end through a synchronizer, at an edge that matters
  // only around a core reset; a core held in reset past the window sees the same at any edge.
  realtime core_release_due = -1.0;

  function automatic void port_reset_seen(bit value);
    longint last;
    bit around;
    last = dp_edges + 3 * cfg_edges() + 6;
    around = 0;
    foreach (candidates[i]) begin
      if (candidates[i].in_reset) around = 1;
      for (int n = 0; n < candidates[i].event_count; n++)
        if (candidates[i].event_kind[n] == EVENT_RESET || candidates[i].event_kind[n] == EVENT_RELEASE)
          around = 1;
    end
    if (rst_core_n === 1'b0 && core_release_due > $realtime + 4 * cfg_period) around = 0;
    branch(EVENT_PORT_RESET, around ? dp_edges + 1 : last, last, value, shadow_settings());
  endfunction

  task automatic reset_cfg(int cycles);
    longint at;
    at = dp_edges;
    rst_cfg_n = 0;
    port_reset_seen(1'b1);
    // With rst_core_n low as well both pins are low, so the switch controller resets, runs clk_wb
    // and returns the rate to wide while the core is in reset.
    if (rst_core_n === 1'b0) begin
      current_narrow = 0;
      step_narrow = 0;
      foreach (candidates[i]) candidates[i].settings.narrow = 0;
    end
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
    port_reset_seen(1'b0);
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

  // RATE written at one clk_cfg edge after both pins rise and read back at once, from the fourth
  // edge, the first at which the port takes a request after restoring its shadows. STATUS is read
  // two edges before the write (once the port takes requests) and two after the read-back, and
  // CORE_RESET falls only once, so the two reads bound what the port saw at the write.
  task automatic rate_at_release();
    int clear;
    bit narrow;
    clear = 0;
    narrow = 0;
    models_held = 1;
    for (int write_edge = 4; write_edge < 40 && clear < 2 && !finished; write_edge++) begin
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
      if (write_edge >= 6) begin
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

  // switches placed at the drain end
  localparam bit [15:0] DRAIN_POINT = 16'h2000;

  function automatic realtime source_rise(bit narrow);
    return narrow ? narrow_rise : wide_rise;
  endfunction

  function automatic real source_period(bit narrow);
    return narrow ? narrow_rise_period : wide_rise_period;
  endfunction

  function automatic realtime next_cfg_rise(realtime after);
    realtime rise;
    rise = cfg_rise;
    while (rise <= after) rise += cfg_period;
    return rise;
  endfunction

  // a fall step that takes the level from DRAIN_POINT to zero in ramp cycles, and the largest rise
  function automatic bit [31:0] ramp_slew(int ramp);
    return {16'((DRAIN_POINT + ramp - 1) / ramp), 16'hFFFF};
  endfunction

  // RATE, then UPDATE with transmit cleared, so that the switch starts where the drain ends.
  // Returns the clk_cfg edge that cleared transmit and the start, negative if the candidates
  // did not agree on it.
  task automatic drained_switch(string what, bit narrow, output realtime cleared,
                                output realtime start);
    bit [31:0] data;
    longint start_edge;
    int polls;
    start = -1.0;
    cfg_access(1'b1, ADDRESS_RATE, {31'h0, narrow}, data);
    cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
    cleared = access_taken;

    // the start edge, once every candidate has stopped and the east outputs have left one
    polls = 0;
    forever begin
      bit ready;
      wait_ticks(1);
      ready = 1;
      start_edge = candidates[0].now + DRAIN_CYCLES + 1 - candidates[0].drain;
      foreach (candidates[i])
        if (candidates[i].transmitting || candidates[i].level != 0 ||
            !candidates[i].update_pending ||
            candidates[i].now + DRAIN_CYCLES + 1 - candidates[i].drain != start_edge)
          ready = 0;
      polls++;
      if (ready) break;
      if (polls > 300 || candidates[0].drain > DRAIN_CYCLES - 8) begin
        fail($sformatf("%s: the models did not agree on the start edge in time", what));
        return;
      end
    end
    start = source_rise(step_narrow) +
            (start_edge - candidates[0].now) * source_period(step_narrow);
  endtask

  // The start lies a fixed time after the first edge of the old clock that follows the clearing
  // clk_cfg edge, plus one cycle for each step of the ramp. The ramp returned puts the next start
  // about lead cycles before a clk_cfg edge, whatever that first edge.
  function automatic int ramp_before_cfg(bit narrow, realtime start, realtime cleared, int ramp,
                                         real lead);
    realtime first_rise;
    real period, phase, shift;
    int best_ramp;
    period = source_period(narrow);
    first_rise = source_rise(narrow);
    while (first_rise - period > cleared) first_rise -= period;
    phase = (start - first_rise) - (ramp - 1) * period;
    phase -= cfg_period * $floor(phase / cfg_period);
    best_ramp = 1;
    shift = 1.0;
    for (int wraps = 0; wraps < 6; wraps++) begin
      real cycles, error;
      cycles = (cfg_period * (wraps + 1) - lead * period - phase) / period;
      if (cycles < 0.0) continue;
      error = cycles - $floor(cycles + 0.5);
      if (error < 0.0) error = -error;
      if (error < shift) begin
        shift = error;
        best_ramp = 1 + int'($floor(cycles + 0.5));
      end
    end
    return best_ramp;
  endfunction

  // A core reset that falls just after the edge at which a switch to narrow starts acts in the
  // core at the third wide edge, before the new enable can rise, so the switch completes and the
  // kept request is carried out after the reset. An acknowledge raised before the switch has
  // completed would reach the port through a clk_cfg edge between the start and the reset, and
  // the withdrawn request would leave the core unconfigured. The update waits for the drain, whose
  // end the models give to the edge, and the ramp of the fall step moves that end until such a
  // clk_cfg edge has been met twice.
  task automatic switch_at_drain(int attempts);
    int placed;
    int ramp;
    placed = 0;
    ramp = 1;
    for (int attempt = 0; attempt < attempts && placed < 2 && !finished; attempt++) begin
      bit [31:0] data, status, rate;
      realtime cleared, start, next_cfg;
      real period;
      bit between;
      string what;
      period = wide_rise_period;
      wait_ticks(150);
      drained_switch("switch at drain", 1'b1, cleared, start);
      if (start < 0.0) return;
      next_cfg = next_cfg_rise(start + period + 0.05);
      between = next_cfg < start + 3 * period - 0.05;
      if (between) placed++;
      what = $sformatf("core reset just after a switch to narrow started at the drain end (ramp %0d, clk_cfg edge %0.3f ns after the start)",
                       ramp, next_cfg - start);

      models_held = 1;
      compare_on = 0;
      #(start + 0.25 * period - $realtime);
      rst_core_n = 0;
      wait_ns(8 * cfg_period);
      rst_core_n = 1;
      update_done(what);
      read_status(status);
      cfg_read_word(ADDRESS_RATE, rate);
      $display("%s: STATUS %h, RATE %h", what, status, rate);
      if (status[4:0] !== 5'b10100)
        fail($sformatf("%s: STATUS %h, expected narrow, configured, out of reset and idle", what,
                       status));
      if (rate !== 32'h1) fail($sformatf("%s: RATE %h, expected 1", what, rate));

      // wide again, with the fall step that puts the next start before a clk_cfg edge
      ramp = ramp_before_cfg(1'b0, start, cleared, ramp, 2.5);
      cfg_access(1'b1, ADDRESS_RATE, 32'h0, data);
      cfg_access(1'b1, ADDRESS_SLEW, ramp_slew(ramp), data);
      cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
      update_done(what);
      read_status(status);
      if (status[4:0] !== 5'b10000)
        fail($sformatf("%s: STATUS %h after the update back to wide", what, status));
      settle_models(shadow_settings(), 1'b0);
      cfg_access(1'b1, ADDRESS_CONTROL, 32'h1, data);
    end
    if (placed == 0)
      fail("switch at drain: no clk_cfg edge fell between a start and its core reset");
    $display("switch at drain: %0d attempts with a clk_cfg edge between start and reset", placed);
  endtask

  // An update that waits for the drain switches the rate, and the ramp puts a clk_cfg edge about
  // one and a half cycles of the old clock before the earliest completion of the switch. A switch
  // counts as placed when that edge also comes more than two cycles after the start, since the
  // core can start one edge after the models. An acknowledge raised before the edge is seen one
  // clk_cfg edge early. CONTROL is read at every other edge, one of them the last edge before
  // UPDATE may read 0. Counted from the first edge that can find the model's acknowledge, the
  // core lowers it after edge SEEN_FIRST - 1, the port's synchronizer passes the fall two edges
  // later and a read returns it at the next edge.
  localparam int ACK_EDGES = SEEN_FIRST + 2;

  task automatic ack_at_drain(int attempts);
    int ramp[2];
    int placed[2];
    ramp = '{1, 1};
    placed = '{0, 0};
    for (int attempt = 0; attempt < attempts && (placed[0] < 2 || placed[1] < 2) && !finished;
         attempt++) begin
      bit [31:0] data, control;
      realtime cleared, start, completion, seen, limit, next_cfg, first_zero;
      real period, lead;
      bit from, between;
      int polls;
      string rate, what;
      from = current_narrow;
      cfg_access(1'b1, ADDRESS_CONTROL, 32'h1, data);
      wait_ticks(150);
      // fall step of the next drain, which runs at the new rate
      cfg_access(1'b1, ADDRESS_SLEW, ramp_slew(ramp[!from]), data);
      drained_switch("ack at drain", !from, cleared, start);
      if (start < 0.0) return;
      period = source_period(from);
      lead = switch_first() - 1.0;
      completion = start + switch_first() * period;
      seen = next_cfg_rise(completion - 0.001);
      limit = seen + ACK_EDGES * cfg_period;
      next_cfg = next_cfg_rise(start + period + 0.05);
      between = next_cfg > start + 2 * period + 0.05 && next_cfg < completion - 0.05;
      if (between) placed[from]++;
      rate = from ? "wide" : "narrow";
      what = $sformatf("switch to %s at the drain end (ramp %0d, clk_cfg edge %0.3f ns after the start)",
                       rate, ramp[from], next_cfg - start);

      // first read sampled an odd number of edges before the limit
      do @(posedge clk_cfg);
      while (int'((limit - $realtime) / cfg_period) % 2 != 0);
      first_zero = -1.0;
      polls = 0;
      do begin
        cfg_read_word(ADDRESS_CONTROL, control);
        polls++;
        if (control[0] !== 1'b0) fail($sformatf("%s: CONTROL reads %h", what, control));
        if (!control[1]) first_zero = access_taken;
      end while (control[1] && polls < 40 && !finished);
      if (first_zero < 0.0) fail($sformatf("%s: the update was not acknowledged", what));
      else if (first_zero < limit - 0.5 * cfg_period)
        fail($sformatf("%s: UPDATE reads 0 at clk_cfg edge %0d after the first that can find the model's acknowledge, expected 1 up to edge %0d",
                       what, int'((first_zero - seen) / cfg_period), ACK_EDGES - 1));
      $display("%s: first read of UPDATE as 0 at clk_cfg edge %0d after the first that can find the model's acknowledge",
               what, int'((first_zero - seen) / cfg_period));
      wait_update();
      ramp[from] = ramp_before_cfg(from, start, cleared, ramp[from], lead);
    end
    if (placed[0] == 0 || placed[1] == 0)
      fail($sformatf("ack at drain: %0d switches to narrow and %0d to wide with a clk_cfg edge before the completion",
                     placed[0], placed[1]));
    $display("ack at drain: %0d switches to narrow and %0d to wide with a clk_cfg edge before the completion",
             placed[0], placed[1]);
  endtask

  // Case A: an update requested while the core drains, then transmit enable set again
  realtime valid_rise = -1.0;
  bit rise_watch = 0;

  always @(posedge east_a_valid or posedge east_b_valid or posedge east_supply_valid)
    if (rise_watch && valid_rise < 0.0) valid_rise = $realtime;

  task automatic update_overtaken(bit [31:0] slew);
    bit [31:0] control, data;
    realtime busy_edge;
    int polls;
    string rate;
    rate = step_narrow ? "narrow" : "wide";
    case_name = $sformatf("Case A (update overtaken by transmit enable, %s, fall step %h)", rate,
                          shadow_slew[31:16]);
    case_mismatch = 0;
    valid_rise = -1.0;
    busy_edge = -1.0;
    cfg_access(1'b1, ADDRESS_CONTROL, 32'h0, data);
    rise_watch = 1;
    cfg_access(1'b1, ADDRESS_SLEW, slew, data);
    cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
    cfg_access(1'b1, ADDRESS_CONTROL, 32'h1, data);
    polls = 0;
    do begin
      cfg_read_word(ADDRESS_CONTROL, control);
      polls++;
      if (control[1]) busy_edge = access_taken;
      if (control[0] !== 1'b1) fail($sformatf("%s: CONTROL reads %h", case_name, control));
    end while (control[1] && polls < 200 && !finished);
    if (control[1])
      fail($sformatf("%s: UPDATE still reads 1 after %0d reads of CONTROL", case_name, polls));
    if (valid_rise >= 0.0 && valid_rise <= busy_edge)
      fail($sformatf("%s: an east valid rose at %0t, at or before the edge %0t that sampled a read of CONTROL with UPDATE = 1",
                     case_name, valid_rise, busy_edge));
    rise_watch = 0;
    $display("%s: last read of UPDATE = 1 sampled at %0t, first east valid at %0t", case_name,
             busy_edge, valid_rise);
    if (case_mismatch) finish_run();
    wait_update();
    case_name = "";
  endtask

  // Case E: rst_core_n falls at an offset after the clk_cfg edge that takes UPDATE, with the core
  // configured, off and drained, and stays low for 80 ns

  // offsets in ps from +reset_from_ps, +reset_to_ps and +reset_step_ps, else a few of each phase
  int reset_from_ps = -1;
  int reset_to_ps = -1;
  int reset_step_ps = 500;

  // the first rising edge of a source clock after a time, earlier or later than now
  function automatic realtime source_rise_after(bit narrow, realtime after);
    real period;
    period = source_period(narrow);
    return source_rise(narrow) + ($floor((after - source_rise(narrow)) / period) + 1.0) * period;
  endfunction

  // configured at one rate, transmit off and drained
  task automatic idle_at(bit narrow, output settings_t in_force);
    bit [31:0] data;
    if (control_transmit) begin
      cfg_access(1'b1, ADDRESS_CONTROL, 32'h0, data);
      wait_drained();
    end
    if (!candidates[0].configured || current_narrow != narrow) begin
      cfg_access(1'b1, ADDRESS_RATE, {31'h0, narrow}, data);
      cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
      wait_update();
    end
    in_force = shadow_settings();
  endtask

  // random shadows with both bands and their first taps on
  task automatic new_shadows(bit narrow);
    bit [31:0] data;
    cfg_access(1'b1, ADDRESS_ENABLE, (script.random_word() & enable_mask()) | 32'h0001_0103, data);
    cfg_access(1'b1, ADDRESS_SLEW, {16'(script.random_range(256, 4096)),
                                    16'(script.random_range(256, 4096))}, data);
    cfg_access(1'b1, ADDRESS_DELAY, script.random_delay(), data);
    cfg_access(1'b1, ADDRESS_RATE, {31'h0, narrow}, data);
  endtask

  // traffic for a number of cycles with transmit enabled, then the drain
  task automatic transmit_window(int cycles, output longint valids);
    bit [31:0] data;
    traffic_percent = '{100, 100};
    cfg_access(1'b1, ADDRESS_CONTROL, 32'h1, data);
    valid_ticks = 0;
    wait_ticks(cycles);
    valids = valid_ticks;
    traffic_percent = '{0, 0};
    cfg_access(1'b1, ADDRESS_CONTROL, 32'h0, data);
    wait_drained();
  endtask

  function automatic string rate_variant(bit from, bit change);
    string name;
    name = from ? "narrow" : "wide";
    if (change) name = {name, from ? " to wide" : " to narrow"};
    return name;
  endfunction

  task automatic reset_in_update(bit from, bit change);
    int offsets[$];
    string variant, failing;
    settings_t in_force;
    int failed;
    bit to;
    to = from ^ change;
    variant = rate_variant(from, change);
    if (reset_from_ps >= 0) begin
      for (int ps = reset_from_ps; ps <= reset_to_ps; ps += reset_step_ps) offsets.push_back(ps);
    end else if (change) offsets = '{3000, 22000, 29000};
    else offsets = '{4000, 18000, 29000};
    failed = 0;
    failing = "";
    idle_at(from, in_force);
    foreach (offsets[n]) begin
      bit [31:0] data, control, status, rate;
      realtime written, taken, released, first_zero, pin, lowered, switch_bound;
      real offset;
      longint valids;
      bit narrow, configured, must_keep, may_keep;
      int errors_before, reads, polls;
      string what;
      if (finished) break;
      errors_before = errors;
      offset = offsets[n] / 1000.0;
      what = $sformatf("Case E (core reset %0.1f ns after the edge that takes UPDATE, %s)", offset,
                       variant);
      case_name = what;
      settle_models(in_force, from);
      new_shadows(to);

      // the write, a poll of UPDATE from the next access, and the reset
      first_zero = -1.0;
      live_switch = change;
      fork
        begin
          cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
          written = access_taken;
          reads = 0;
          do begin
            cfg_read_word(ADDRESS_CONTROL, control);
            reads++;
            if (control[0] !== 1'b0) fail($sformatf("%s: CONTROL reads %h", what, control));
            if (!control[1]) first_zero = access_taken;
          end while (control[1] && reads < 100 && !finished);
        end
        begin
          @(negedge clk_cfg);
          taken = $realtime + cfg_period / 2;
          #(taken + offset - $realtime);
          reset_core(8);
          released = $realtime;
        end
      join
      live_switch = 0;
      if (written != taken) fail($sformatf("bench error: %s, the write was taken at %0t, not %0t", what,
                                           written, taken));
      update_busy = 0;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[3] && polls < 20);
      wait_ns(60.0);
      check_status();
      read_status(status);
      cfg_read_word(ADDRESS_RATE, rate);
      narrow = status[2];
      configured = status[4];
      current_narrow = narrow;
      step_narrow = narrow;
      shadow_rate = narrow;

      // The port lowers its request at the third clk_cfg edge that finds the acknowledge: E + 30 ns,
      // or E + 40 ns where a rate switch holds the acknowledge past E + 10 ns. The reset and the
      // request's fall each pass two flip-flops, so the update must be kept where a datapath edge
      // comes between the pin's fall and the first of these, and must not be repeated where the
      // pin falls after the second edge that follows the last.
      pin = taken + offset;
      lowered = taken + SEEN_FIRST * cfg_period;
      must_keep = source_rise_after(narrow, pin) < lowered - 0.001;
      may_keep = pin < source_rise_after(narrow, source_rise_after(narrow,
                                                                    lowered + change * cfg_period));
      // the reset can stop the switch only if it falls before the second edge of the old clock
      switch_bound = source_rise_after(from, taken) + source_period(from) - taken;
      if (first_zero < 0.0)
        fail($sformatf("%s: UPDATE still reads 1 after %0d reads of CONTROL", what, reads));
      else if (first_zero < released && must_keep)
        fail($sformatf("%s: UPDATE reads 0 %0.1f ns after E, while rst_core_n is still low",
                       what, first_zero - taken));
      if (status[3] !== 1'b0 || status[1:0] !== 2'b00)
        fail($sformatf("%s: STATUS %h, expected out of reset and idle", what, status));
      if (!configured && must_keep)
        fail($sformatf("%s: STATUS %h, the core is unconfigured with UPDATE read as 0, and the update is lost",
                       what, status));
      if (configured && !may_keep)
        fail($sformatf("%s: STATUS %h, the core is configured by an update that had completed before the reset",
                       what, status));
      if (!change && narrow != from)
        fail($sformatf("%s: STATUS %h, the rate changed without a rate select", what, status));
      if (change && narrow == from && offset >= switch_bound)
        fail($sformatf("%s: STATUS %h, the rate stayed, though the switch started before the reset",
                       what, status));
      if (rate !== {31'h0, narrow})
        fail($sformatf("%s: RATE %h with RATE_NARROW %b", what, rate, narrow));
      check_registers();

      // the east outputs with the settings in force, against the models
      transmit_window(300, valids);
      if (configured && valids == 0)
        fail($sformatf("%s: no east valid in 300 cycles of transmit", what));
      $display("%s: UPDATE reads 0 %0.1f ns after E, STATUS %h, RATE %h, %0d cycles with an east valid",
               what, first_zero - taken, status, rate, valids);

      if (!configured) begin
        cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
        wait_update();
      end
      case_name = "";
      idle_at(from, in_force);
      if (errors != errors_before) begin
        failed++;
        failing = {failing, $sformatf(" %0.1f", offset)};
      end
    end
    if (failed > 0) failing = {" at", failing};
    $display("Case E (%s): %0d offsets, %0d failing%s", variant, offsets.size(), failed, failing);
  endtask

  // Case F: TX_ENABLE and UPDATE set in one write of CONTROL = 3 with the core configured and off;
  // the update runs first and no east valid rises while UPDATE reads 1
  task automatic update_with_enable();
    int failed;
    string failing;
    failed = 0;
    failing = "";
    for (int from = 0; from < 2 && !finished; from++)
      for (int change = 0; change < 2 && !finished; change++) begin
        bit [31:0] data, control;
        realtime written, busy_edge, first_zero;
        settings_t in_force;
        bit to;
        int polls, errors_before;
        string what;
        errors_before = errors;
        to = from ^ change;
        what = $sformatf("Case F (TX_ENABLE and UPDATE in one write, %s)",
                         rate_variant(1'(from), 1'(change)));
        idle_at(from, in_force);
        settle_models(in_force, from);
        case_name = what;
        case_mismatch = 0;
        new_shadows(to);
        traffic_percent = '{100, 100};
        wait_ticks(20);
        valid_rise = -1.0;
        rise_watch = 1;
        live_switch = change;
        cfg_access(1'b1, ADDRESS_CONTROL, 32'h3, data);
        live_switch = 0;
        written = access_taken;
        busy_edge = -1.0;
        first_zero = -1.0;
        polls = 0;
        do begin
          cfg_read_word(ADDRESS_CONTROL, control);
          polls++;
          if (control[1]) busy_edge = access_taken;
          else first_zero = access_taken;
          if (control[0] !== 1'b1) fail($sformatf("%s: CONTROL reads %h", what, control));
        end while (control[1] && polls < 20 && !finished);
        if (valid_rise >= 0.0 && valid_rise <= busy_edge)
          fail($sformatf("%s: an east valid rose at %0t, at or before the edge %0t that sampled a read of CONTROL with UPDATE = 1",
                         what, valid_rise, busy_edge));
        if (first_zero < 0.0) begin
          // the update waits for transmit off, so TX_ENABLE is cleared to let it finish
          fail($sformatf("%s: UPDATE still reads 1 %0d clk_cfg cycles after the write, first east valid %0.1f ns after it",
                         what, int'((busy_edge - written) / cfg_period + 0.5), valid_rise - written));
          rise_watch = 0;
          traffic_percent = '{0, 0};
          cfg_access(1'b1, ADDRESS_CONTROL, 32'h0, data);
          wait_update();
          wait_drained();
        end else begin
          if (first_zero - written > 10 * cfg_period + 0.5)
            fail($sformatf("%s: UPDATE reads 0 %0d clk_cfg cycles after the write, at most 10 expected",
                           what, int'((first_zero - written) / cfg_period + 0.5)));
          wait_update();
          wait_ticks(300);
          rise_watch = 0;
          if (valid_rise < 0.0) fail($sformatf("%s: no east valid after the update", what));
          $display("%s: UPDATE reads 0 %0d clk_cfg cycles after the write, first east valid %0.1f ns after it",
                   what, int'((first_zero - written) / cfg_period + 0.5), valid_rise - written);
          traffic_percent = '{0, 0};
          cfg_access(1'b1, ADDRESS_CONTROL, 32'h0, data);
          wait_drained();
        end
        case_name = "";
        if (errors != errors_before) begin
          failed++;
          if (failing != "") failing = {failing, ","};
          failing = {failing, " ", rate_variant(1'(from), 1'(change))};
        end
      end
    if (failed > 0) failing = {":", failing};
    $display("Case F: 4 cases, %0d failing%s", failed, failing);
  endtask

  // Case G: resets that meet an acknowledge held through a core reset. Only the port's reset
  // withdraws an update, so a held acknowledge falls while the core is in reset and the update is
  // not repeated: the core comes out unconfigured, whatever the offset.

  // a read raised at the first falling edge after the port's release, up to 30 edges late;
  // returns the rising edge that took it, counted from the release, or -1
  task automatic read_from_release(realtime released, bit [15:0] address, output bit [31:0] data,
                                   output int taken);
    access_taken = 0.0;
    cfg_access(1'b0, address, 32'h0, data, 30);
    taken = access_taken > released ? int'($ceil((access_taken - released) / cfg_period)) : -1;
  endtask

  // checks after the resets, on an unconfigured core at the current rate: STATUS and the
  // registers, TX_ENABLE alone, then a new update
  task automatic after_withdrawal(string what);
    bit [31:0] status, data;
    longint valids;
    read_status(status);
    if (status[4] !== 1'b0)
      fail($sformatf("%s: STATUS %h, CONFIGURED reads 1 after the withdrawn update", what, status));
    if (status[3] !== 1'b0 || status[1:0] !== 2'b00)
      fail($sformatf("%s: STATUS %h, expected out of reset and idle", what, status));
    check_status();
    check_registers();
    transmit_window(300, valids);
    if (valids != 0)
      fail($sformatf("%s: %0d cycles with an east valid after TX_ENABLE alone, expected none until an update",
                     what, valids));
    new_shadows(current_narrow);
    cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
    wait_update();
    transmit_window(300, valids);
    if (valids == 0) fail($sformatf("%s: no east valid in 300 cycles of transmit after the new update", what));
  endtask

  function automatic void held_offsets(int defaults[$], output int offsets[$]);
    offsets.delete();
    if (reset_from_ps >= 0)
      for (int ps = reset_from_ps; ps <= reset_to_ps; ps += reset_step_ps) offsets.push_back(ps);
    else offsets = defaults;
  endfunction

  // Both pins fall together at an offset after the clk_cfg edge E that takes UPDATE, stay low for
  // the minimum, and rise together or the port's pin first. The sign-off offsets alternate the
  // rate and the order of the rise; a sweep runs each offset at both rates.
  task automatic acknowledge_held_both();
    int offsets[$];
    int runs, failed;
    string failing;
    held_offsets('{6000, 12000, 18000, 25000, 33000}, offsets);
    runs = 0;
    failed = 0;
    failing = "";
    foreach (offsets[n])
      for (int pass = 0; pass < (reset_from_ps >= 0 ? 2 : 1) && !finished; pass++) begin
        bit [31:0] data, enable;
        realtime taken, written, released;
        settings_t in_force;
        real offset;
        bit from, port_first;
        int taken_edge, errors_before;
        string what;
        errors_before = errors;
        offset = offsets[n] / 1000.0;
        from = reset_from_ps >= 0 ? 1'(pass) : 1'(n % 2);
        port_first = reset_from_ps >= 0 ? 1'(n % 2) : 1'((n / 2) % 2);
        what = $sformatf("Case G (both pins low %0.1f ns after the edge that takes UPDATE, %s, %s)",
                         offset, rate_variant(from, 1'b0),
                         port_first ? "rst_cfg_n rising first" : "pins rising together");
        idle_at(from, in_force);
        settle_models(in_force, from);
        case_name = what;
        new_shadows(from);
        fork
          begin
            cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
            written = access_taken;
          end
          begin
            @(negedge clk_cfg);
            taken = $realtime + cfg_period / 2;
            #(taken + offset - $realtime);
            compare_on = 0;
            rst_core_n = 0;
            rst_cfg_n = 0;
            control_transmit = 0;
            update_busy = 0;
            tables.staging = 0;
          end
        join
        if (written != taken)
          fail($sformatf("bench error: %s, the write was taken at %0t, not %0t", what, written, taken));
        wait_ns(taken + offset + 8 * cfg_period - $realtime);
        if (east_a_valid !== 1'b0 || east_b_valid !== 1'b0 || east_supply_valid !== 1'b0)
          fail($sformatf("%s: east valids %b%b%b at the end of the resets", what, east_a_valid,
                         east_b_valid, east_supply_valid));
        // the port's pin rises just after a clk_cfg edge, so that edges count from it
        @(posedge clk_cfg);
        wait_ns(1.0);
        rst_cfg_n = 1;
        released = $realtime;
        current_narrow = 0;
        step_narrow = 0;
        shadows_to_reset();
        fork
          begin
            read_from_release(released, ADDRESS_ENABLE, enable, taken_edge);
            if (taken_edge != 4)
              fail($sformatf("%s: a read held from the port's release taken at clk_cfg edge %0d, expected 4",
                             what, taken_edge));
            if (enable !== shadow_enable)
              fail($sformatf("%s: ENABLE reads %h after the resets, expected %h", what, enable,
                             shadow_enable));
          end
          begin
            if (port_first) wait_ns(37.0);
            rst_core_n = 1;
            start_models();
            branch(EVENT_RELEASE, dp_edges + 1, dp_edges + 1, 1'b0, shadow_settings());
          end
        join
        // the controller's reset and the core hold end within 150 ns of the later pin's rise
        wait_ns(released + 250.0 - $realtime);
        merge();
        compare_on = 1;
        $display("%s: first request after the release taken at clk_cfg edge %0d", what, taken_edge);
        after_withdrawal(what);
        case_name = "";
        runs++;
        if (errors != errors_before) begin
          failed++;
          failing = {failing, $sformatf(" %0.1f%s", offset, from ? "n" : "w")};
        end
      end
    if (failed > 0) failing = {" at", failing};
    $display("Case G (both pins): %0d runs, %0d failing%s", runs, failed, failing);
  endtask

  // rst_core_n falls at an offset after E and stays low for 1 us; 300 ns into it rst_cfg_n is
  // low for 80 ns. The port restores its shadows and takes requests while the core is still in
  // reset, and the core leaves reset unconfigured. Both pins are low during the pulse, so the
  // rate is wide after it.
  localparam real CORE_HOLD_NS = 1000.0;

  task automatic acknowledge_held_port();
    int offsets[$];
    int runs, failed;
    string failing;
    held_offsets('{8000, 15000, 24000, 35000}, offsets);
    runs = 0;
    failed = 0;
    failing = "";
    foreach (offsets[n])
      for (int pass = 0; pass < (reset_from_ps >= 0 ? 2 : 1) && !finished; pass++) begin
        bit [31:0] data, enable, status;
        realtime taken, written, core_fall, released;
        settings_t in_force;
        real offset;
        bit from;
        int taken_edge, polls, errors_before;
        longint at;
        string what;
        errors_before = errors;
        offset = offsets[n] / 1000.0;
        from = reset_from_ps >= 0 ? 1'(pass) : 1'(n == 1);
        what = $sformatf("Case G (rst_cfg_n pulsed in a core reset %0.1f ns after the edge that takes UPDATE, %s)",
                         offset, rate_variant(from, 1'b0));
        idle_at(from, in_force);
        settle_models(in_force, from);
        case_name = what;
        new_shadows(from);
        fork
          begin
            cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
            written = access_taken;
          end
          begin
            @(negedge clk_cfg);
            taken = $realtime + cfg_period / 2;
            #(taken + offset - $realtime);
            core_fall = $realtime;
            core_release_due = core_fall + CORE_HOLD_NS;
            rst_core_n = 0;
            shadow_rate = current_narrow;
            at = dp_edges;
            branch(EVENT_RESET, at + RESET_FIRST, at + RESET_LAST, 1'b0, shadow_settings());
          end
        join
        if (written != taken)
          fail($sformatf("bench error: %s, the write was taken at %0t, not %0t", what, written, taken));

        // the port's pulse, its pin falling and rising just after a clk_cfg edge
        wait_ns(core_fall + 300.0 - $realtime);
        @(posedge clk_cfg);
        wait_ns(1.0);
        reset_cfg(8);
        released = $realtime;
        read_from_release(released, ADDRESS_ENABLE, enable, taken_edge);
        if (taken_edge != 4)
          fail($sformatf("%s: a read held from the port's release taken at clk_cfg edge %0d, expected 4 while the core is in reset",
                         what, taken_edge));
        if (enable !== shadow_enable)
          fail($sformatf("%s: ENABLE reads %h after the port's reset, expected %h", what, enable,
                         shadow_enable));
        check_registers();
        check_status();
        read_status(status);
        if (status[3] !== 1'b1 || $realtime > core_release_due)
          fail($sformatf("bench error: %s, the core reset ended before the port's checks", what));
        if (status[4] !== 1'b0)
          fail($sformatf("%s: STATUS %h in the core reset, expected unconfigured", what, status));
        if (taken_edge > 0)
          $display("%s: first request after the port's release taken at clk_cfg edge %0d, %0.1f ns before the core's release",
                   what, taken_edge, core_release_due - access_taken);
        else $display("%s: no request taken while the core is in reset", what);

        wait_ns(core_release_due - $realtime);
        rst_core_n = 1;
        core_release_due = -1.0;
        branch(EVENT_RELEASE, dp_edges + 2, dp_edges + 6, 1'b0, shadow_settings());
        polls = 0;
        do begin
          read_status(status);
          polls++;
        end while (status[3] && polls < 20);
        wait_ns(60.0);
        after_withdrawal(what);
        case_name = "";
        runs++;
        if (errors != errors_before) begin
          failed++;
          failing = {failing, $sformatf(" %0.1f%s", offset, from ? "n" : "w")};
        end
      end
    if (failed > 0) failing = {" at", failing};
    $display("Case G (port reset in a core reset): %0d runs, %0d failing%s", runs, failed, failing);
  endtask

  // Case B: a request raised at the first clk_cfg falling edge after the pins rise, held until
  // acknowledged; returns the rising edge that took it, counted from the pins' release
  localparam int PIN_CFG = 1;
  localparam int PIN_CORE = 2;

  function automatic string pin_names(int pins);
    return pins == PIN_CFG ? "rst_cfg_n" : (pins == PIN_CORE ? "rst_core_n" : "both pins");
  endfunction

  task automatic held_request(int pins, bit [15:0] address, bit [31:0] value, output int taken);
    bit [31:0] data;
    realtime released;
    @(posedge clk_cfg);
    wait_ns(1.0);
    if (pins & PIN_CFG) begin
      rst_cfg_n = 0;
      control_transmit = 0;
      update_busy = 0;
      tables.staging = 0;
    end
    if (pins & PIN_CORE) rst_core_n = 0;
    wait_ns(8 * cfg_period);
    rst_cfg_n = 1;
    rst_core_n = 1;
    released = $realtime;
    if (pins == PIN_CORE + PIN_CFG) begin
      current_narrow = 0;
      step_narrow = 0;
    end
    if (pins & PIN_CFG) shadows_to_reset();
    cfg_access(1'b1, address, value, data, 8);
    taken = int'($ceil((access_taken - released) / cfg_period));
  endtask

  task automatic first_request();
    int order[3] = '{PIN_CFG, PIN_CORE + PIN_CFG, PIN_CORE};
    settings_t loaded;
    models_held = 1;
    compare_on = 0;
    foreach (order[n]) begin
      bit [31:0] delay, data, status;
      int taken, expected, polls;
      string what;
      what = $sformatf("Case B (first request after %s rose)", pin_names(order[n]));
      expected = order[n] == PIN_CORE ? 1 : 4;
      delay = script.random_delay() | 32'h0000_0001;
      held_request(order[n], ADDRESS_DELAY, delay, taken);
      if (taken != expected)
        fail($sformatf("%s: DELAY write acknowledged at clk_cfg edge %0d after the release, expected %0d",
                       what, taken, expected));
      cfg_read_word(ADDRESS_DELAY, data);
      if (data !== delay)
        fail($sformatf("%s: DELAY reads %h after the write, expected %h", what, data, delay));
      shadow_delay = delay;
      $display("%s: DELAY write taken at clk_cfg edge %0d after the release, reads %h", what, taken,
               data);

      // the core unconfigured before the update
      if (order[n] == PIN_CFG) begin
        rst_core_n = 0;
        wait_ns(8 * cfg_period);
        rst_core_n = 1;
        polls = 0;
        do begin
          read_status(status);
          polls++;
        end while (status[3] && polls < 20);
        if (status[4:3] !== 2'b00)
          fail($sformatf("%s: STATUS %h after a core reset, expected unconfigured", what, status));
      end
      held_request(order[n], ADDRESS_CONTROL, 32'h2, taken);
      loaded = shadow_settings();
      if (taken != expected)
        fail($sformatf("%s: UPDATE write acknowledged at clk_cfg edge %0d after the release, expected %0d",
                       what, taken, expected));
      polls = 0;
      do begin
        cfg_read_word(ADDRESS_CONTROL, data);
        if (polls == 0 && data[1] !== 1'b1)
          fail($sformatf("%s: CONTROL reads %h at once after the UPDATE write, expected UPDATE 1",
                         what, data));
        polls++;
      end while (data[1] && polls < 100);
      if (data[1]) fail($sformatf("%s: UPDATE still reads 1 after %0d reads", what, polls));
      wait_ns(60.0);
      read_status(status);
      $display("%s: UPDATE write taken at clk_cfg edge %0d after the release, read as 1 %0d times, STATUS %h",
               what, taken, polls - 1, status);
      if (status[4:0] !== {2'b10, current_narrow, 2'b00})
        fail($sformatf("%s: STATUS %h after the update, expected configured, idle, rate %b", what,
                       status, current_narrow));
    end
    shadow_rate = current_narrow;
    settle_models(loaded, current_narrow);
  endtask

  // Case D: rst_cfg_n falls just after a clk_cfg edge, and a request is raised so that the
  // first or the second edge after the fall samples it
  task automatic request_at_fall_edge(int sample_edge, bit [15:0] address, bit [31:0] value,
                                      string what);
    bit [31:0] data;
    realtime fall;
    @(posedge clk_cfg);
    wait_ns(1.0);
    fall = $realtime;
    rst_cfg_n = 0;
    if (sample_edge == 2) begin
      @(posedge clk_cfg);
      wait_ns(1.0);
    end
    access_taken = 0.0;
    cfg_access(1'b1, address, value, data);
    if (access_taken < fall || int'($ceil((access_taken - fall) / cfg_period)) != sample_edge)
      fail($sformatf("%s: the request was not acknowledged", what));
    else $display("%s: acknowledged", what);
    control_transmit = 0;
    update_busy = 0;
    tables.staging = 0;
    wait_ns(fall + 8 * cfg_period - $realtime);
    rst_cfg_n = 1;
    shadows_to_reset();
    wait_ns(60.0);
  endtask

  task automatic request_at_fall();
    settings_t loaded;
    models_held = 1;
    compare_on = 0;
    for (int sample_edge = 1; sample_edge <= 2; sample_edge++) begin
      bit [31:0] values[7];
      bit [15:0] address;
      bit [31:0] value, data;
      string what;
      address = sample_edge == 1 ? ADDRESS_DELAY : ADDRESS_SLEW;
      value = script.random_word() | 32'h0000_0101;
      what = $sformatf("Case D (write of %h at clk_cfg edge %0d after rst_cfg_n fell)", address,
                       sample_edge);
      request_at_fall_edge(sample_edge, address, value, what);
      values = '{ID_VALUE, 32'h0, 32'h0, shadow_enable, shadow_slew, shadow_delay,
                 {31'h0, shadow_rate}};
      for (int a = 0; a < 7; a++)
        if (a != ADDRESS_STATUS) begin
          cfg_read_word(16'(a), data);
          if (data !== values[a])
            fail($sformatf("%s: register %0d reads %h after the reset, expected %h", what, a, data,
                           values[a]));
        end
    end
    // an update taken at those edges with transmit off is carried out, a rate switch included
    for (int sample_edge = 1; sample_edge <= 2; sample_edge++) begin
      bit [31:0] status, data, control;
      bit narrow;
      int polls;
      string what;
      what = $sformatf("Case D (UPDATE at clk_cfg edge %0d after rst_cfg_n fell)", sample_edge);
      rst_core_n = 0;
      wait_ns(8 * cfg_period);
      rst_core_n = 1;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[3] && polls < 20);
      if (status[4:3] !== 2'b00)
        fail($sformatf("%s: STATUS %h after a core reset, expected unconfigured", what, status));
      narrow = sample_edge == 1 ? !current_narrow : current_narrow;
      cfg_access(1'b1, ADDRESS_DELAY, script.random_delay(), data);
      cfg_access(1'b1, ADDRESS_SLEW, {16'(script.random_range(256, 4096)),
                                      16'(script.random_range(256, 4096))}, data);
      cfg_access(1'b1, ADDRESS_RATE, {31'h0, narrow}, data);
      loaded = shadow_settings();
      request_at_fall_edge(sample_edge, ADDRESS_CONTROL, 32'h2, what);
      cfg_read_word(ADDRESS_CONTROL, control);
      if (control !== 32'h0)
        fail($sformatf("%s: CONTROL reads %h once the port is out of reset, expected 0", what,
                       control));
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (!status[4] && polls < 20);
      cfg_read_word(ADDRESS_RATE, data);
      if (status[4:0] !== {2'b10, narrow, 2'b00} || data !== {31'h0, narrow})
        fail($sformatf("%s: STATUS %h and RATE %h after the reset, expected configured at rate %b",
                       what, status, data, narrow));
      $display("%s: CONTROL %h, then STATUS %h and RATE %h", what, control, status, data);
      current_narrow = narrow;
      step_narrow = narrow;
      shadows_to_reset();
    end
    settle_models(loaded, current_narrow);
  endtask

  // Case C: both pins low for the minimum time at a random phase; the east outputs must be
  // quiet from 50 ns after the fall until the core hold has ended
  realtime quiet_from = -1.0;
  realtime quiet_until = -1.0;
  string quiet_case = "";

  realtime quiet_fall = 0.0;
  realtime quiet_seen = -1.0;

  always @(posedge clk_wb or negedge clk_wb or posedge clk_nb or negedge clk_nb) begin
    if (quiet_from >= 0.0 && quiet_seen < 0.0 && east_a_valid === 1'b0 && east_b_valid === 1'b0 &&
        east_supply_valid === 1'b0 && east_supply === 12'h0 && east_a_data === 32'h0 &&
        east_b_data === 32'h0)
      quiet_seen = $realtime;
    if (quiet_from >= 0.0 && $realtime > quiet_until) begin
      $display("%s: outputs quiet %0.1f ns after the later pin fell", quiet_case,
               quiet_seen - quiet_fall);
      quiet_from = -1.0;
    end
    if (quiet_from >= 0.0 && $realtime >= quiet_from && $realtime <= quiet_until && !finished &&
        (east_a_valid !== 1'b0 || east_b_valid !== 1'b0 || east_supply_valid !== 1'b0 ||
         east_supply !== 12'h0 || east_a_data !== 32'h0 || east_b_data !== 32'h0)) begin
      fail($sformatf("%s: %0.1f ns after the later pin fell, east a %h/%b b %h/%b supply %h/%b, expected valids low and outputs zero",
                     quiet_case, $realtime - quiet_from + 50.0, east_a_data, east_a_valid,
                     east_b_data, east_b_valid, east_supply, east_supply_valid));
      quiet_from = -1.0;
    end
  end

  task automatic both_low(int cycles);
    string rate;
    wait_ns(0.001 * script.random_range(0, 9999));
    rate = step_narrow ? "narrow" : "wide";
    quiet_case = $sformatf("Case C (both pins low in traffic, %s)", rate);
    quiet_fall = $realtime;
    quiet_seen = -1.0;
    quiet_from = $realtime + 50.0;
    quiet_until = $realtime + cycles * cfg_period + 200.0;
    reset_both(cycles);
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
        DO_OVERTAKEN: update_overtaken(first);
        DO_FIRST_REQUEST: first_request();
        DO_REQUEST_AT_FALL: request_at_fall();
        DO_BOTH_LOW: both_low(int'(first));
        DO_SWITCH_AT_DRAIN: switch_at_drain(int'(first));
        DO_ACK_AT_DRAIN: ack_at_drain(int'(first));
        DO_RESET_IN_UPDATE: reset_in_update(first[0], second[0]);
        DO_UPDATE_WITH_ENABLE: update_with_enable();
        DO_HELD_BOTH: acknowledge_held_both();
        DO_HELD_PORT: acknowledge_held_port();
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
    if (quiet_from >= 0.0) quiet_until = $realtime + 200.0;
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
    real watchdog_ns;
    watchdog_ns = 60000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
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
    void'($value$plusargs("enables_off=%h", script.enables_off));
    void'($value$plusargs("reset_from_ps=%d", reset_from_ps));
    void'($value$plusargs("reset_to_ps=%d", reset_to_ps));
    void'($value$plusargs("reset_step_ps=%d", reset_step_ps));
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
    // both pins are low from the start
    foreach (tests[n])
      if (tests[n] == "both_low") begin
        quiet_case = "Case C (both pins low from power-up)";
        quiet_fall = 0.0;
        quiet_from = 50.0;
        quiet_until = 1.0e9;
      end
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
        "update_overtaken": script.build_update_overtaken(1'b0, 1'b0);
        "update_overtaken_slow": script.build_update_overtaken(1'b0, 1'b1);
        "update_overtaken_narrow": script.build_update_overtaken(1'b1, 1'b0);
        "first_request": script.build_first_request();
        "request_at_fall": script.build_request_at_fall();
        "both_low": script.build_both_low();
        "switch_at_drain": script.build_switch_at_drain();
        "ack_at_drain": script.build_ack_at_drain();
        "reset_in_update_wide": script.build_reset_in_update(1'b0, 1'b0);
        "reset_in_update_narrow": script.build_reset_in_update(1'b1, 1'b0);
        "reset_in_update_to_narrow": script.build_reset_in_update(1'b0, 1'b1);
        "reset_in_update_to_wide": script.build_reset_in_update(1'b1, 1'b1);
        "update_with_enable": script.build_update_with_enable();
        "acknowledge_held_both": script.build_acknowledge_held(1'b1);
        "acknowledge_held_port": script.build_acknowledge_held(1'b0);
        default: fail($sformatf("unknown test %s", tests[n]));
      endcase
    carry_out();
    wait_ticks(60);
    $display("run %s: %0d model edges, %0d clk_cfg cycles, %0d candidates at the end", test,
             ticks, cfg_cycles, candidates.size());
    finish_run();
  end

endmodule
