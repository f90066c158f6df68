`ifndef COLFAX_TAPS
`define COLFAX_TAPS 5
`endif

package colfax_model;

  localparam int TAPS = `COLFAX_TAPS;
  localparam int LATENCY = 32 + TAPS;

  // stage offsets in datapath edges, west register edge = 0
  localparam int MAGNITUDE_EDGE = 12;
  localparam int LIMITER_EDGE = 16;
  localparam int DRAIN_CYCLES = 128;

  typedef struct packed {
    bit [31:0] enable;
    bit [31:0] slew;
    bit [31:0] delay;
    bit        narrow;
  } settings_t;

  function automatic settings_t reset_settings(bit narrow);
    settings_t value;
    value.enable = 32'h3;
    for (int m = 0; m < TAPS; m++) begin
      value.enable[8 + m] = 1'b1;
      value.enable[16 + m] = 1'b1;
    end
    value.slew = 32'hFFFF_FFFF;
    value.delay = 32'h0;
    value.narrow = narrow;
    return value;
  endfunction

  // register map

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0002;
  localparam bit [15:0] ADDRESS_ENABLE = 16'h0003;
  localparam bit [15:0] ADDRESS_SLEW = 16'h0004;
  localparam bit [15:0] ADDRESS_DELAY = 16'h0005;
  localparam bit [15:0] ADDRESS_RATE = 16'h0006;
  localparam bit [31:0] ID_VALUE = 32'hCFD0_0100 | TAPS;

  function automatic bit [31:0] enable_mask();
    bit [31:0] mask;
    mask = 32'h3;
    for (int m = 0; m < TAPS; m++) begin
      mask[8 + m] = 1'b1;
      mask[16 + m] = 1'b1;
    end
    return mask;
  endfunction

  // arithmetic

  function automatic bit [15:0] usat16(longint value);
    if (value < 0) return 16'd0;
    if (value > 65535) return 16'hFFFF;
    return value[15:0];
  endfunction

  function automatic bit [15:0] sat16(longint value);
    if (value < -32768) return 16'h8000;
    if (value > 32767) return 16'h7FFF;
    return value[15:0];
  endfunction

  function automatic bit [15:0] cordic_magnitude(bit [31:0] sample);
    longint x, y, next_x, next_y;
    longint i_part, q_part;
    i_part = longint'($signed(sample[31:16]));
    q_part = longint'($signed(sample[15:0]));
    x = (i_part < 0 ? -i_part : i_part) <<< 2;
    y = q_part <<< 2;
    for (int i = 0; i < 10; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
      end else begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
      end
      x = next_x;
      y = next_y;
    end
    return usat16((x + 2) >>> 2);
  endfunction

  function automatic bit [15:0] shaping_point(bit [63:0] word, bit [1:0] lane);
    return word[16 * lane +: 16];
  endfunction

  function automatic bit [15:0] slew_step(bit [15:0] level, bit [15:0] target, bit [15:0] rise,
                                          bit [15:0] fall);
    longint up, down;
    up = longint'(level) + longint'(rise);
    down = longint'(level) - longint'(fall);
    if (longint'(target) > up) return up[15:0];
    if (longint'(target) < down) return down[15:0];
    return target;
  endfunction

  function automatic longint interpolate(bit [15:0] base, bit [15:0] step, bit [9:0] fraction);
    longint product;
    product = longint'($signed(step)) * longint'(fraction);
    return longint'($signed(base)) + ((product + 512) >>> 10);
  endfunction

  function automatic longint tap_product_i(bit [31:0] sample, longint gain_i, longint gain_q);
    longint x_i, x_q;
    x_i = longint'($signed(sample[31:16]));
    x_q = longint'($signed(sample[15:0]));
    return (x_i * gain_i - x_q * gain_q + 8192) >>> 14;
  endfunction

  function automatic longint tap_product_q(bit [31:0] sample, longint gain_i, longint gain_q);
    longint x_i, x_q;
    x_i = longint'($signed(sample[31:16]));
    x_q = longint'($signed(sample[15:0]));
    return (x_i * gain_q + x_q * gain_i + 8192) >>> 14;
  endfunction

  // one tap: gain word, delayed sample and magnitude to the rounded product
  function automatic void tap_output(bit [63:0] word, bit [31:0] sample, bit [15:0] magnitude,
                                     output longint product_i, output longint product_q);
    longint gain_i, gain_q;
    gain_i = interpolate(word[63:48], word[31:16], magnitude[9:0]);
    gain_q = interpolate(word[47:32], word[15:0], magnitude[9:0]);
    product_i = tap_product_i(sample, gain_i, gain_q);
    product_q = tap_product_q(sample, gain_i, gain_q);
  endfunction

  // table contents, shared by every candidate

  class colfax_tables;
    bit [63:0] shaping[128];
    bit [63:0] gain[2][TAPS][4][128];
    bit [31:0] staging;

    function void clear();
      staging = 0;
    endfunction

    function bit [15:0] point(bit [16:0] envelope);
      return shaping_point(shaping[envelope[16:10]], envelope[9:8]);
    endfunction

    // register-port write of one table half; returns 0 for an address outside the tables
    function bit write(bit [15:0] address, bit [31:0] data);
      if (!table_address(address)) return 0;
      if (address[0] == 1'b0) begin
        staging = data;
        return 1;
      end
      if (address < 16'h1100) shaping[address[7:1]] = {data, staging};
      else gain[address[13]][address[12:10]][address[9:8]][address[7:1]] = {data, staging};
      return 1;
    endfunction

    function bit table_address(bit [15:0] address);
      if (address >= 16'h1000 && address < 16'h1100) return 1;
      if (address >= 16'h4000 && address < 16'h8000 && address[12:10] < TAPS) return 1;
      return 0;
    endfunction
  endclass

  // core cycle model

  typedef enum int {
    EVENT_ENABLE,
    EVENT_UPDATE,
    EVENT_RESET,
    EVENT_RELEASE,
    EVENT_ACKNOWLEDGE_FALL,
    EVENT_SWITCHED,
    EVENT_PORT_RESET
  } event_kind_t;

  localparam int EVENTS = 8;

  class colfax_core;
    colfax_tables tables;

    // state in the core
    settings_t settings;
    bit configured;
    bit enable_sync;
    bit transmitting;
    bit in_reset;
    bit rate_armed;
    bit update_pending;
    settings_t update_settings;
    int drain;

    // a rate switch in progress, from the edge at which the core acts on the update until the
    // core sees the new rate; no transmission then, and the acknowledge waits for its end
    bit switching;
    longint switch_edge;

    // update acknowledge: raised when the update completes, at the core's action or, for a rate
    // switch, once the switch has completed; lowered after the port has seen it
    bit acknowledge;
    longint acknowledge_edge;
    int acknowledge_seen;
    bit fall_scheduled;

    // A core reset keeps a high acknowledge high and loads the held shadows again in the first
    // cycle after it, and an acknowledge fall that meets the reset waits for that cycle.
    bit repeat_update;
    bit fall_deferred;

    // The port's reset, as the core sees it. Seen while the core is in reset, it withdraws the
    // update in flight: a held acknowledge falls, the repeat is cancelled and a pending request
    // is dropped.
    bit port_in_reset;
    bit [15:0] level;
    bit supply_valid;

    // west registers by capture edge; the transmit flag of the slot captured at edge e is
    // the transmit state after edge e - 1
    bit [31:0] capture_sample[2][32];
    bit [15:0] capture_magnitude[2][32];
    bit capture_valid[2][32];
    bit transmit_history[32];

    // delay line words by write edge, read registers by edge
    bit [48:0] band_line[2][64];
    bit [16:0] supply_line[64];
    bit [48:0] band_read[2][32];
    bit [16:0] supply_read[32];

    // scheduled events
    longint event_edge[EVENTS];
    event_kind_t event_kind[EVENTS];
    bit event_value[EVENTS];
    settings_t event_settings[EVENTS];
    int event_count;

    longint now;

    // east outputs after the last edge
    bit [31:0] east_a;
    bit [31:0] east_b;
    bit east_a_valid;
    bit east_b_valid;
    bit [11:0] east_supply;
    bit east_supply_valid;

    function new(colfax_tables shared);
      tables = shared;
      settings = reset_settings(1'b0);
      update_settings = settings;
      port_in_reset = 0;
      event_count = 0;
      now = 0;
      clear_state();
    endfunction

    function colfax_core copy();
      colfax_core other;
      other = new(tables);
      other.settings = settings;
      other.configured = configured;
      other.enable_sync = enable_sync;
      other.transmitting = transmitting;
      other.in_reset = in_reset;
      other.rate_armed = rate_armed;
      other.update_pending = update_pending;
      other.update_settings = update_settings;
      other.switching = switching;
      other.switch_edge = switch_edge;
      other.drain = drain;
      other.acknowledge = acknowledge;
      other.acknowledge_edge = acknowledge_edge;
      other.acknowledge_seen = acknowledge_seen;
      other.fall_scheduled = fall_scheduled;
      other.repeat_update = repeat_update;
      other.fall_deferred = fall_deferred;
      other.port_in_reset = port_in_reset;
      other.level = level;
      other.supply_valid = supply_valid;
      other.capture_sample = capture_sample;
      other.capture_magnitude = capture_magnitude;
      other.capture_valid = capture_valid;
      other.transmit_history = transmit_history;
      other.band_line = band_line;
      other.supply_line = supply_line;
      other.band_read = band_read;
      other.supply_read = supply_read;
      other.event_edge = event_edge;
      other.event_kind = event_kind;
      other.event_value = event_value;
      other.event_settings = event_settings;
      other.event_count = event_count;
      other.now = now;
      other.east_a = east_a;
      other.east_b = east_b;
      other.east_a_valid = east_a_valid;
      other.east_b_valid = east_b_valid;
      other.east_supply = east_supply;
      other.east_supply_valid = east_supply_valid;
      return other;
    endfunction

    // equal state and equal future, for merging candidates
    function bit same(colfax_core other);
      if (settings != other.settings || configured != other.configured ||
          enable_sync != other.enable_sync || transmitting != other.transmitting ||
          in_reset != other.in_reset || rate_armed != other.rate_armed ||
          update_pending != other.update_pending || drain != other.drain ||
          level != other.level || supply_valid != other.supply_valid ||
          event_count != other.event_count || now != other.now ||
          acknowledge != other.acknowledge || fall_scheduled != other.fall_scheduled ||
          repeat_update != other.repeat_update || fall_deferred != other.fall_deferred ||
          port_in_reset != other.port_in_reset || switching != other.switching)
        return 0;
      if (switching && switch_edge != other.switch_edge) return 0;
      if (acknowledge && !fall_scheduled && (acknowledge_seen != other.acknowledge_seen ||
                                             acknowledge_edge != other.acknowledge_edge))
        return 0;
      if ((update_pending || repeat_update) && update_settings != other.update_settings) return 0;
      for (int n = 0; n < event_count; n++)
        if (event_edge[n] != other.event_edge[n] || event_kind[n] != other.event_kind[n] ||
            event_value[n] != other.event_value[n] || event_settings[n] != other.event_settings[n])
          return 0;
      for (int n = 0; n < 32; n++) begin
        if (transmit_history[n] != other.transmit_history[n]) return 0;
        if (supply_read[n] != other.supply_read[n]) return 0;
        for (int b = 0; b < 2; b++)
          if (capture_sample[b][n] != other.capture_sample[b][n] ||
              capture_valid[b][n] != other.capture_valid[b][n] ||
              band_read[b][n] != other.band_read[b][n])
            return 0;
      end
      for (int n = 0; n < 64; n++) begin
        if (supply_line[n] != other.supply_line[n]) return 0;
        if (band_line[0][n] != other.band_line[0][n] || band_line[1][n] != other.band_line[1][n])
          return 0;
      end
      return 1;
    endfunction

    function void schedule(longint at, event_kind_t kind, bit value, settings_t update);
      if (event_count == EVENTS) begin
        $error("colfax_model: event list full at edge %0d", now);
        return;
      end
      event_edge[event_count] = at;
      event_kind[event_count] = kind;
      event_value[event_count] = value;
      event_settings[event_count] = update;
      event_count++;
    endfunction

    function void clear_state();
      configured = 0;
      transmitting = 0;
      switching = 0;
      acknowledge = 0;
      acknowledge_seen = 0;
      fall_scheduled = 0;
      repeat_update = 0;
      fall_deferred = 0;
      rate_armed = 0;
      drain = DRAIN_CYCLES;
      level = 0;
      supply_valid = 0;
      for (int n = 0; n < 32; n++) begin
        transmit_history[n] = 0;
        supply_read[n] = 0;
        for (int b = 0; b < 2; b++) begin
          capture_sample[b][n] = 0;
          capture_magnitude[b][n] = 0;
          capture_valid[b][n] = 0;
          band_read[b][n] = 0;
        end
      end
      for (int n = 0; n < 64; n++) begin
        supply_line[n] = 0;
        band_line[0][n] = 0;
        band_line[1][n] = 0;
      end
      east_a = 0;
      east_b = 0;
      east_a_valid = 0;
      east_b_valid = 0;
      east_supply = 0;
      east_supply_valid = 0;
    endfunction

    function void take_events();
      int kept;
      bit fall;
      kept = 0;
      fall = 0;
      for (int n = 0; n < event_count; n++) begin
        if (event_edge[n] == now) begin
          case (event_kind[n])
            EVENT_ENABLE: enable_sync = event_value[n];
            EVENT_UPDATE: begin
              update_pending = 1;
              update_settings = event_settings[n];
            end
            EVENT_RESET: in_reset = 1;
            EVENT_RELEASE: in_reset = 0;
            EVENT_PORT_RESET: port_in_reset = event_value[n];
            EVENT_ACKNOWLEDGE_FALL: fall = 1;
            // the core sees the new rate: the switch has completed and the update with it
            EVENT_SWITCHED: if (switching) begin
              switching = 0;
              acknowledge = 1;
              acknowledge_edge = now;
              acknowledge_seen = 0;
              fall_scheduled = 0;
            end
            default: ;
          endcase
        end else begin
          event_edge[kept] = event_edge[n];
          event_kind[kept] = event_kind[n];
          event_value[kept] = event_value[n];
          event_settings[kept] = event_settings[n];
          kept++;
        end
      end
      event_count = kept;
      if (fall && acknowledge) begin
        if (in_reset || repeat_update) fall_deferred = 1;
        else acknowledge = 0;
      end
    endfunction

    function bit band_on(int band);
      return settings.enable[band];
    endfunction

    function bit tap_on(int band, int tap);
      return settings.enable[band] && settings.enable[8 + 8 * band + tap];
    endfunction

    function int line_delay(int line);
      return int'(settings.delay[8 * line +: 5]);
    endfunction

    // An update in flight outlives a core reset. A started switch still ends at its rate and its
    // request is carried out again without the rate select, and a high acknowledge stays high.
    function void reset_step();
      bit held;
      longint held_edge;
      int held_seen;
      bit held_fall;
      bit deferred;
      if (switching) update_pending = 1;
      held = acknowledge;
      held_edge = acknowledge_edge;
      held_seen = acknowledge_seen;
      held_fall = fall_scheduled;
      deferred = fall_deferred;
      settings = reset_settings(settings.narrow);
      clear_state();
      // only the port's reset withdraws an update
      if (port_in_reset) begin
        held = 0;
        update_pending = 0;
        drop_events(EVENT_UPDATE);
        drop_events(EVENT_ACKNOWLEDGE_FALL);
      end
      if (held) begin
        acknowledge = 1;
        acknowledge_edge = held_edge;
        acknowledge_seen = held_seen;
        fall_scheduled = held_fall;
        fall_deferred = deferred;
        repeat_update = 1;
      end
    endfunction

    // one rising edge of the datapath clock with the west inputs of the cycle before it
    function void step(bit [31:0] west_a, bit west_a_valid, bit [31:0] west_b, bit west_b_valid);
      bit [31:0] west_sample[2];
      bit west_valid[2];
      int slot;
      bit [16:0] envelope;
      bit [15:0] target, next_level, fall;
      bit next_supply_valid;
      bit flag;
      int write_index;

      now++;
      take_events();

      if (in_reset) begin
        reset_step();
        return;
      end

      if (repeat_update) begin
        bit narrow;
        narrow = settings.narrow;
        settings = update_settings;
        settings.narrow = narrow;
        configured = 1;
        repeat_update = 0;
        if (fall_deferred) begin
          fall_deferred = 0;
          schedule(now + 1, EVENT_ACKNOWLEDGE_FALL, 1'b0, settings);
        end
      end

      west_sample[0] = west_a;
      west_sample[1] = west_b;
      west_valid[0] = west_a_valid;
      west_valid[1] = west_b_valid;
      slot = int'(now & 31);

      // delay lines read the word written D + 1 edges before the read edge
      for (int b = 0; b < 2; b++)
        band_read[b][slot] = band_line[b][int'((now - line_delay(b) - 2) & 63)];
      supply_read[slot] = supply_line[int'((now - line_delay(2) - 2) & 63)];

      // line writes of the stage outputs before this edge
      write_index = int'(now & 63);
      for (int b = 0; b < 2; b++) begin
        int source;
        source = int'((now - 1 - MAGNITUDE_EDGE) & 31);
        if (band_on(b))
          band_line[b][write_index] = {capture_valid[b][source], capture_magnitude[b][source],
                                       capture_sample[b][source]};
        else
          band_line[b][write_index] = 0;
      end
      supply_line[write_index] = {supply_valid, level};

      // envelope, shaping and slew limiter
      begin
        int source;
        bit any_valid;
        source = int'((now - LIMITER_EDGE) & 31);
        envelope = (band_on(0) ? {1'b0, capture_magnitude[0][source]} : 17'd0) +
                   (band_on(1) ? {1'b0, capture_magnitude[1][source]} : 17'd0);
        flag = transmit_history[int'((now - 1 - LIMITER_EDGE) & 31)];
        target = flag ? tables.point(envelope) : 16'd0;
        fall = settings.slew[31:16];
        if (!flag && fall == 0) fall = 16'd1;
        next_level = slew_step(level, target, settings.slew[15:0], fall);
        any_valid = 0;
        for (int j = 0; j < TAPS; j++) begin
          int older;
          older = int'((now - LIMITER_EDGE - j) & 31);
          any_valid |= (band_on(0) && capture_valid[0][older]) ||
                       (band_on(1) && capture_valid[1][older]);
        end
        next_supply_valid = any_valid || (next_level != target);

        // update: settings, flush, level clear, configured
        if (update_pending && drain >= DRAIN_CYCLES) begin
          bit narrow;
          bit previous_narrow;
          previous_narrow = settings.narrow;
          narrow = rate_armed ? update_settings.narrow : settings.narrow;
          settings = update_settings;
          settings.narrow = narrow;
          for (int n = 0; n < 64; n++) begin
            band_line[0][n] = 0;
            band_line[1][n] = 0;
            supply_line[n] = 0;
          end
          band_read[0][slot] = 0;
          band_read[1][slot] = 0;
          supply_read[slot] = 0;
          next_level = 0;
          next_supply_valid = any_valid;
          configured = 1;
          update_pending = 0;
          // a rate switch starts here and acknowledges when it completes
          if (narrow != previous_narrow) begin
            switching = 1;
            switch_edge = now;
          end else begin
            acknowledge = 1;
            acknowledge_edge = now;
            acknowledge_seen = 0;
            fall_scheduled = 0;
          end
        end
      end

      // west registers
      for (int b = 0; b < 2; b++) begin
        bit valid;
        valid = west_valid[b] && transmitting;
        capture_valid[b][slot] = valid;
        capture_sample[b][slot] = valid ? west_sample[b] : 32'd0;
        capture_magnitude[b][slot] = cordic_magnitude(capture_sample[b][slot]);
      end

      level = next_level;
      supply_valid = next_supply_valid;
      if (!update_pending) rate_armed = 1;

      // no transmission during a rate switch; once stopped, the core stays off while an update is
      // in flight, until its acknowledge falls
      transmitting = enable_sync && configured && !switching &&
                     (transmitting || !(update_pending || acknowledge));
      if (transmitting || level != 0) drain = 0;
      else if (drain < DRAIN_CYCLES) drain++;
      transmit_history[slot] = transmitting;

      east_outputs();
    endfunction

    function void east_outputs();
      bit [16:0] supply_word;
      bit [15:0] supply_level;
      supply_word = supply_read[int'((now - (12 + TAPS)) & 31)];
      supply_level = supply_word[15:0];
      east_supply = supply_level[15:4];
      east_supply_valid = supply_word[16];
      for (int b = 0; b < 2; b++) begin
        longint sum_i, sum_q;
        bit valid;
        sum_i = 0;
        sum_q = 0;
        valid = 0;
        for (int m = 0; m < TAPS; m++) begin
          bit [48:0] word;
          word = band_read[b][int'((now - (16 + TAPS) - m) & 31)];
          valid |= word[48];
          if (tap_on(b, m)) begin
            bit [63:0] gain_word;
            longint product_i, product_q;
            gain_word = tables.gain[b][m][supply_level[15:14]][{supply_level[13], word[47:42]}];
            tap_output(gain_word, word[31:0], word[47:32], product_i, product_q);
            sum_i += product_i;
            sum_q += product_q;
          end
        end
        if (b == 0) begin
          east_a_valid = valid;
          east_a = valid ? {sat16(sum_i), sat16(sum_q)} : 32'd0;
        end else begin
          east_b_valid = valid;
          east_b = valid ? {sat16(sum_i), sat16(sum_q)} : 32'd0;
        end
      end
    endfunction

    // an update request withdrawn before the core took it
    function void cancel_update();
      update_pending = 0;
      drop_events(EVENT_UPDATE);
    endfunction

    function void drop_events(event_kind_t kind);
      int kept;
      kept = 0;
      for (int n = 0; n < event_count; n++)
        if (event_kind[n] != kind) begin
          event_edge[kept] = event_edge[n];
          event_kind[kept] = event_kind[n];
          event_value[kept] = event_value[n];
          event_settings[kept] = event_settings[n];
          kept++;
        end
      event_count = kept;
    endfunction

    function bit reported_off();
      return drain >= DRAIN_CYCLES;
    endfunction

    // configured, off and idle for longer than the drain, with the settings of its last update
    function void settle(settings_t loaded, bit narrow);
      clear_state();
      settings = loaded;
      settings.narrow = narrow;
      configured = 1;
      enable_sync = 0;
      in_reset = 0;
      rate_armed = 1;
      update_pending = 0;
      switching = 0;
      acknowledge = 0;
      event_count = 0;
    endfunction
  endclass

  // checks of the arithmetic on values worked out by hand
  function automatic int self_test();
    int failures;
    longint product_i, product_q;
    failures = 0;
    if (cordic_magnitude(32'h0000_0000) != 0) failures++;
    if (cordic_magnitude({16'd4, 16'd0}) != 7) failures++;
    if (cordic_magnitude({16'd1, 16'd1}) != 4) failures++;
    if (cordic_magnitude({16'd3, -16'sd5}) != 10) failures++;
    if (cordic_magnitude({16'd32767, 16'd0}) != 53959) failures++;
    if (cordic_magnitude({16'd0, 16'd32767}) != 53959) failures++;
    if (cordic_magnitude({16'h8000, 16'd0}) != 53961) failures++;
    if (cordic_magnitude({16'd0, 16'h8000}) != 53961) failures++;
    if (cordic_magnitude({16'd32767, 16'd32767}) != 16'hFFFF) failures++;
    if (cordic_magnitude({16'h8000, 16'h8000}) != 16'hFFFF) failures++;
    if (cordic_magnitude({16'd1000, -16'sd2000}) != 3683) failures++;
    if (cordic_magnitude({-16'sd12345, 16'd6789}) != 23200) failures++;
    if (interpolate(16'd0, 16'hFFFF, 10'd512) != 0) failures++;
    if (interpolate(16'd0, 16'hFFFF, 10'd513) != -1) failures++;
    if (interpolate(16'd0, 16'd1, 10'd511) != 0) failures++;
    if (interpolate(16'd0, 16'd1, 10'd512) != 1) failures++;
    if (interpolate(16'h7FFF, 16'h7FFF, 10'd1023) != 65502) failures++;
    if (interpolate(16'h8000, 16'h8000, 10'd1023) != -65504) failures++;
    if (interpolate(16'd1000, -16'sd300, 10'd700) != 795) failures++;
    if (tap_product_i({16'd1, 16'd0}, 8192, 0) != 1) failures++;
    if (tap_product_i({16'd1, 16'd0}, 8191, 0) != 0) failures++;
    if (tap_product_i({16'hFFFF, 16'd0}, 8192, 0) != 0) failures++;
    if (tap_product_i({16'hFFFF, 16'd0}, 8193, 0) != -1) failures++;
    if (tap_product_i({16'h8000, 16'h8000}, -65503, 65503) != 262012) failures++;
    if (tap_product_q({16'h8000, 16'h8000}, -65503, 65503) != 0) failures++;
    if (tap_product_i({16'd12345, -16'sd6789}, 20000, -3000) != 13826) failures++;
    if (tap_product_q({16'd12345, -16'sd6789}, 20000, -3000) != -10548) failures++;
    tap_output({16'h2000, 16'h0000, 16'h0000, 16'h0000}, {16'd100, 16'd50}, 16'd0,
               product_i, product_q);
    if (product_i != 50 || product_q != 25) failures++;
    if (sat16(40000) != 16'h7FFF || sat16(-40000) != 16'h8000 || sat16(-5) != 16'hFFFB) failures++;
    if (usat16(70000) != 16'hFFFF || usat16(-1) != 0) failures++;
    if (slew_step(16'd100, 16'd300, 16'd50, 16'd30) != 150) failures++;
    if (slew_step(16'd100, 16'd120, 16'd50, 16'd30) != 120) failures++;
    if (slew_step(16'd100, 16'd0, 16'd50, 16'd30) != 70) failures++;
    if (slew_step(16'd100, 16'd300, 16'd0, 16'd30) != 100) failures++;
    if (slew_step(16'd100, 16'd0, 16'd50, 16'd0) != 100) failures++;
    if (slew_step(16'hFFFF, 16'd0, 16'hFFFF, 16'hFFFF) != 0) failures++;
    if (slew_step(16'd0, 16'hFFFF, 16'hFFFF, 16'hFFFF) != 16'hFFFF) failures++;
    if (shaping_point(64'h4444_3333_2222_1111, 2'd2) != 16'h3333) failures++;
    return failures;
  endfunction

endpackage
