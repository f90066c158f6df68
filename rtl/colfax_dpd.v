module colfax_dpd #(
    parameter TAPS = 5
) (
    input  [31:0] west_a_data,
    input         west_a_valid,
    input  [31:0] west_b_data,
    input         west_b_valid,
    output [31:0] east_a_data,
    output        east_a_valid,
    output [31:0] east_b_data,
    output        east_b_valid,
    output [11:0] east_supply,
    output        east_supply_valid,
    input         cfg_req,
    input         cfg_write,
    input  [15:0] cfg_addr,
    input  [31:0] cfg_wdata,
    output        cfg_ack,
    output [31:0] cfg_rdata,
    input         clk_wb,
    input         clk_nb,
    input         clk_cfg,
    input         scan_clk,
    input         rst_core_n,
    input         rst_cfg_n,
    input         scan_mode,
    input         scan_en,
    input  [11:0] scan_in,
    output [11:0] scan_out
);

    // clocks
    wire clk_datapath;
    wire clk_egress;
    wire clk_cfg_tree;
    wire rate_request;
    wire rate_narrow;
    wire core_hold;

    clock_switch u_clock_switch (
        .clk_wb        (clk_wb),
        .clk_nb        (clk_nb),
        .clk_cfg       (clk_cfg_tree),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .rst_core_n    (rst_core_n),
        .rst_cfg_n     (rst_cfg_n),
        .rate_request  (rate_request),
        .clk_datapath  (clk_datapath),
        .clk_egress    (clk_egress),
        .rate_narrow   (rate_narrow),
        .core_hold     (core_hold)
    );

    scan_clock_mux u_scan_cfg (
        .clk       (clk_cfg),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (clk_cfg_tree)
    );

    // resets
    wire core_release_n = rst_core_n & ~core_hold;
    wire rst_core;
    wire rst_egress;
    wire rst_cfg;

    reset_sync u_reset_core (
        .clk      (clk_datapath),
        .rst_n_in (core_release_n),
        .rst      (rst_core)
    );

    reset_sync u_reset_egress (
        .clk      (clk_egress),
        .rst_n_in (core_release_n),
        .rst      (rst_egress)
    );

    reset_sync u_reset_cfg (
        .clk      (clk_cfg_tree),
        .rst_n_in (rst_cfg_n),
        .rst      (rst_cfg)
    );

    // register port and settings
    wire                  tx_enable;
    wire                  update_request;
    wire                  cfg_in_reset;
    wire [1:0]            band_enable_shadow;
    wire [2*TAPS-1:0]     tap_enable_shadow;
    wire [15:0]           rise_shadow;
    wire [15:0]           fall_shadow;
    wire [4:0]            delay_a_shadow;
    wire [4:0]            delay_b_shadow;
    wire [4:0]            delay_s_shadow;
    wire                  rate_shadow;
    wire                  update_ack;
    wire                  tx_active;
    wire                  configured;
    wire                  table_write_shape;
    wire [8*TAPS-1:0]     table_write_gain;
    wire [6:0]            table_address;
    wire [63:0]           table_data;

    register_port #(
        .TAPS (TAPS)
    ) u_register_port (
        .clk                (clk_cfg_tree),
        .rst                (rst_cfg),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .tx_enable          (tx_enable),
        .update_request     (update_request),
        .cfg_in_reset       (cfg_in_reset),
        .band_enable_shadow (band_enable_shadow),
        .tap_enable_shadow  (tap_enable_shadow),
        .rise_shadow        (rise_shadow),
        .fall_shadow        (fall_shadow),
        .delay_a_shadow     (delay_a_shadow),
        .delay_b_shadow     (delay_b_shadow),
        .delay_s_shadow     (delay_s_shadow),
        .rate_shadow        (rate_shadow),
        .update_ack         (update_ack),
        .tx_active          (tx_active),
        .configured         (configured),
        .core_in_reset      (rst_core),
        .core_hold          (core_hold),
        .rate_narrow        (rate_narrow),
        .table_write_shape  (table_write_shape),
        .table_write_gain   (table_write_gain),
        .table_address      (table_address),
        .table_data         (table_data)
    );

    wire              tx_on;
    wire              flush;
    wire [1:0]        band_enable;
    wire [2*TAPS-1:0] tap_enable;
    wire [15:0]       rise_step;
    wire [15:0]       fall_step;
    wire [4:0]        delay_a;
    wire [4:0]        delay_b;
    wire [4:0]        delay_s;
    wire              level_zero;

    settings_sync #(
        .TAPS (TAPS)
    ) u_settings_sync (
        .clk                (clk_datapath),
        .rst                (rst_core),
        .tx_enable          (tx_enable),
        .update_request     (update_request),
        .cfg_in_reset       (cfg_in_reset),
        .band_enable_shadow (band_enable_shadow),
        .tap_enable_shadow  (tap_enable_shadow),
        .rise_shadow        (rise_shadow),
        .fall_shadow        (fall_shadow),
        .delay_a_shadow     (delay_a_shadow),
        .delay_b_shadow     (delay_b_shadow),
        .delay_s_shadow     (delay_s_shadow),
        .rate_shadow        (rate_shadow),
        .update_ack         (update_ack),
        .tx_active          (tx_active),
        .configured         (configured),
        .tx_on              (tx_on),
        .flush              (flush),
        .band_enable        (band_enable),
        .tap_enable         (tap_enable),
        .rise_step          (rise_step),
        .fall_step          (fall_step),
        .delay_a            (delay_a),
        .delay_b            (delay_b),
        .delay_s            (delay_s),
        .rate_request       (rate_request),
        .rate_narrow        (rate_narrow),
        .level_zero         (level_zero),
        .core_hold          (core_hold)
    );

    // band clock gates, held open in reset
    wire clk_band_a;
    wire clk_band_b;

    clock_gate u_gate_band_a (
        .clk         (clk_datapath),
        .enable      (band_enable[0] | rst_core),
        .test_enable (scan_en),
        .gated_clk   (clk_band_a)
    );

    clock_gate u_gate_band_b (
        .clk         (clk_datapath),
        .enable      (band_enable[1] | rst_core),
        .test_enable (scan_en),
        .gated_clk   (clk_band_b)
    );

    // west registers and magnitudes
    wire [31:0] west_sample_a;
    wire        west_valid_a;
    wire [31:0] west_sample_b;
    wire        west_valid_b;
    wire        west_transmit;

    west_port u_west_port (
        .clk          (clk_datapath),
        .rst          (rst_core),
        .tx_on        (tx_on),
        .west_a_data  (west_a_data),
        .west_a_valid (west_a_valid),
        .west_b_data  (west_b_data),
        .west_b_valid (west_b_valid),
        .sample_a     (west_sample_a),
        .valid_a      (west_valid_a),
        .sample_b     (west_sample_b),
        .valid_b      (west_valid_b),
        .transmit     (west_transmit)
    );

    wire [31:0] sample_a;
    wire [15:0] magnitude_a;
    wire        valid_a;
    wire [31:0] sample_b;
    wire [15:0] magnitude_b;
    wire        valid_b;

    magnitude u_magnitude_a (
        .clk       (clk_band_a),
        .rst       (rst_core),
        .sample_in (west_sample_a),
        .valid_in  (west_valid_a),
        .sample    (sample_a),
        .magnitude (magnitude_a),
        .valid     (valid_a)
    );

    magnitude u_magnitude_b (
        .clk       (clk_band_b),
        .rst       (rst_core),
        .sample_in (west_sample_b),
        .valid_in  (west_valid_b),
        .sample    (sample_b),
        .magnitude (magnitude_b),
        .valid     (valid_b)
    );

    // envelope, shaping table and limiter
    wire [15:0] target;
    wire        envelope_valid;
    wire        next_transmit;
    wire [15:0] level;
    wire        supply_valid;

    envelope_path u_envelope_path (
        .clk           (clk_datapath),
        .rst           (rst_core),
        .band_enable   (band_enable),
        .magnitude_a   (magnitude_a),
        .valid_a       (valid_a),
        .magnitude_b   (magnitude_b),
        .valid_b       (valid_b),
        .transmit_in   (west_transmit),
        .table_clk     (clk_cfg_tree),
        .table_write   (table_write_shape),
        .table_address (table_address),
        .table_data    (table_data),
        .test_enable   (scan_en),
        .target        (target),
        .valid         (envelope_valid),
        .next_transmit (next_transmit)
    );

    slew_limiter #(
        .TAPS (TAPS)
    ) u_slew_limiter (
        .clk           (clk_datapath),
        .rst           (rst_core),
        .flush         (flush),
        .target        (target),
        .valid_in      (envelope_valid),
        .next_transmit (next_transmit),
        .rise_step     (rise_step),
        .fall_step     (fall_step),
        .level         (level),
        .supply_valid  (supply_valid),
        .level_zero    (level_zero)
    );

    // alignment delay lines
    wire [48:0] delayed_a;
    wire [48:0] delayed_b;
    wire [16:0] delayed_supply;

    alignment_delay #(
        .WIDTH (49)
    ) u_delay_a (
        .clk      (clk_datapath),
        .flush    (flush),
        .delay    (delay_a),
        .data_in  ({valid_a, magnitude_a, sample_a}),
        .data_out (delayed_a)
    );

    alignment_delay #(
        .WIDTH (49)
    ) u_delay_b (
        .clk      (clk_datapath),
        .flush    (flush),
        .delay    (delay_b),
        .data_in  ({valid_b, magnitude_b, sample_b}),
        .data_out (delayed_b)
    );

    alignment_delay #(
        .WIDTH (17)
    ) u_delay_supply (
        .clk      (clk_datapath),
        .flush    (flush),
        .delay    (delay_s),
        .data_in  ({supply_valid, level}),
        .data_out (delayed_supply)
    );

    // supply spine
    wire [3*TAPS-1:0] tap_level;
    wire [11:0]       drive;
    wire              drive_valid;

    supply_spine #(
        .TAPS (TAPS)
    ) u_supply_spine (
        .clk         (clk_datapath),
        .rst         (rst_core),
        .level_in    (delayed_supply[15:0]),
        .valid_in    (delayed_supply[16]),
        .tap_level   (tap_level),
        .drive       (drive),
        .drive_valid (drive_valid)
    );

    // sample chains
    wire [32*TAPS-1:0] tap_sample_a;
    wire [6*TAPS-1:0]  tap_address_a;
    wire [10*TAPS-1:0] tap_fraction_a;
    wire               any_valid_a;
    wire [32*TAPS-1:0] tap_sample_b;
    wire [6*TAPS-1:0]  tap_address_b;
    wire [10*TAPS-1:0] tap_fraction_b;
    wire               any_valid_b;

    sample_chain #(
        .TAPS (TAPS)
    ) u_sample_chain_a (
        .clk          (clk_band_a),
        .rst          (rst_core),
        .word_in      (delayed_a),
        .tap_sample   (tap_sample_a),
        .tap_address  (tap_address_a),
        .tap_fraction (tap_fraction_a),
        .any_valid    (any_valid_a)
    );

    sample_chain #(
        .TAPS (TAPS)
    ) u_sample_chain_b (
        .clk          (clk_band_b),
        .rst          (rst_core),
        .word_in      (delayed_b),
        .tap_sample   (tap_sample_b),
        .tap_address  (tap_address_b),
        .tap_fraction (tap_fraction_b),
        .any_valid    (any_valid_b)
    );

    // gain taps
    wire [23*(TAPS+1)-1:0] sum_a_i;
    wire [23*(TAPS+1)-1:0] sum_a_q;
    wire [23*(TAPS+1)-1:0] sum_b_i;
    wire [23*(TAPS+1)-1:0] sum_b_q;

    assign sum_a_i[22:0] = 23'd0;
    assign sum_a_q[22:0] = 23'd0;
    assign sum_b_i[22:0] = 23'd0;
    assign sum_b_q[22:0] = 23'd0;

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap_a
            wire tap_on = tap_enable[tap] & band_enable[0];
            wire tap_gate_on = tap_on | rst_core;
            wire clk_tap;

            clock_gate u_gate (
                .clk         (clk_datapath),
                .enable      (tap_gate_on),
                .test_enable (scan_en),
                .gated_clk   (clk_tap)
            );

            gain_tap u_tap (
                .clk           (clk_tap),
                .sum_clk       (clk_datapath),
                .gate_clk      (clk_datapath),
                .test_enable   (scan_en),
                .enable        (tap_on),
                .gate_enable   (tap_gate_on),
                .level_bits    (tap_level[3*tap +: 3]),
                .address_bits  (tap_address_a[6*tap +: 6]),
                .fraction      (tap_fraction_a[10*tap +: 10]),
                .sample        (tap_sample_a[32*tap +: 32]),
                .sum_in_i      (sum_a_i[23*tap +: 23]),
                .sum_in_q      (sum_a_q[23*tap +: 23]),
                .table_clk     (clk_cfg_tree),
                .table_write   (table_write_gain[4*tap +: 4]),
                .table_address (table_address),
                .table_data    (table_data),
                .sum_out_i     (sum_a_i[23*(tap+1) +: 23]),
                .sum_out_q     (sum_a_q[23*(tap+1) +: 23])
            );
        end

        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap_b
            wire tap_on = tap_enable[TAPS + tap] & band_enable[1];
            wire tap_gate_on = tap_on | rst_core;
            wire clk_tap;

            clock_gate u_gate (
                .clk         (clk_datapath),
                .enable      (tap_gate_on),
                .test_enable (scan_en),
                .gated_clk   (clk_tap)
            );

            gain_tap u_tap (
                .clk           (clk_tap),
                .sum_clk       (clk_datapath),
                .gate_clk      (clk_datapath),
                .test_enable   (scan_en),
                .enable        (tap_on),
                .gate_enable   (tap_gate_on),
                .level_bits    (tap_level[3*tap +: 3]),
                .address_bits  (tap_address_b[6*tap +: 6]),
                .fraction      (tap_fraction_b[10*tap +: 10]),
                .sample        (tap_sample_b[32*tap +: 32]),
                .sum_in_i      (sum_b_i[23*tap +: 23]),
                .sum_in_q      (sum_b_q[23*tap +: 23]),
                .table_clk     (clk_cfg_tree),
                .table_write   (table_write_gain[4*TAPS + 4*tap +: 4]),
                .table_address (table_address),
                .table_data    (table_data),
                .sum_out_i     (sum_b_i[23*(tap+1) +: 23]),
                .sum_out_q     (sum_b_q[23*(tap+1) +: 23])
            );
        end
    endgenerate

    // saturation
    wire [31:0] band_data_a;
    wire        band_valid_a;
    wire [31:0] band_data_b;
    wire        band_valid_b;

    band_output u_band_output_a (
        .clk       (clk_band_a),
        .rst       (rst_core),
        .sum_i     (sum_a_i[23*TAPS +: 23]),
        .sum_q     (sum_a_q[23*TAPS +: 23]),
        .any_valid (any_valid_a),
        .data      (band_data_a),
        .valid     (band_valid_a)
    );

    band_output u_band_output_b (
        .clk       (clk_band_b),
        .rst       (rst_core),
        .sum_i     (sum_b_i[23*TAPS +: 23]),
        .sum_q     (sum_b_q[23*TAPS +: 23]),
        .any_valid (any_valid_b),
        .data      (band_data_b),
        .valid     (band_valid_b)
    );

    // east registers on the egress clock
    east_port u_east_port (
        .clk               (clk_egress),
        .rst               (rst_egress),
        .data_a            (band_data_a),
        .valid_a           (band_valid_a),
        .data_b            (band_data_b),
        .valid_b           (band_valid_b),
        .drive             (drive),
        .drive_valid       (drive_valid),
        .east_a_data       (east_a_data),
        .east_a_valid      (east_a_valid),
        .east_b_data       (east_b_data),
        .east_b_valid      (east_b_valid),
        .east_supply       (east_supply),
        .east_supply_valid (east_supply_valid)
    );

    // scan chains are stitched after placement
    assign scan_out = 12'd0;

endmodule
