// Speckle-tracking strain engine top level.
module ste #(
    parameter int LANES = 16
) (
    // clocks and resets
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         bus_clk,
    input  logic         bus_rst_n,
    input  logic         fab_clk,
    input  logic         fab_rst_n,

    // tile stream
    input  logic [63:0]  tile_tdata,
    input  logic         tile_tvalid,
    output logic         tile_tready,
    input  logic         tile_tlast,

    // result stream
    output logic [63:0]  res_tdata,
    output logic         res_tvalid,
    input  logic         res_tready,
    output logic         res_tlast,

    // beamformer pass-through
    input  logic [255:0] bf_in_data,
    input  logic         bf_in_valid,
    output logic [255:0] bf_out_data,
    output logic         bf_out_valid,

    // AHB-Lite slave
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    // scan
    input  logic         scan_en,
    // Chains are stitched after placement, which also connects scan_in.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0]  scan_out
);

    assign scan_out = '0;

    // RESETS

    logic core_rst_n_sync;
    logic fab_rst_n_sync;
    logic core_rst;
    logic fab_rst;

    ste_sync #(.WIDTH(1)) u_core_rst_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_rst_n_sync)
    );

    ste_sync #(.WIDTH(1)) u_fab_rst_sync (
        .clk (fab_clk),
        .d   (fab_rst_n),
        .q   (fab_rst_n_sync)
    );

    assign core_rst = !core_rst_n_sync;
    assign fab_rst = !fab_rst_n_sync;

    // FABRIC REGISTERS AND CROSSINGS

    logic        cfg_req;
    logic        cfg_ack;
    logic [17:0] cfg_hold;
    logic        stat_req;
    logic        stat_ack;
    logic [35:0] stat_hold;
    logic        cfg_valid;
    logic        cfg_enable;
    logic        cfg_regularize;
    logic [15:0] cfg_match_limit;
    logic [15:0] stat_tiles_done;
    logic [15:0] stat_tiles_dropped;
    logic        stat_busy;
    logic        stat_err_early;
    logic        stat_err_missing;
    logic        stat_err_count;

    ste_regs #(.LANES(LANES)) u_regs (
        .fab_clk       (fab_clk),
        .fab_rst       (fab_rst),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .cfg_req       (cfg_req),
        .cfg_ack       (cfg_ack),
        .cfg_hold      (cfg_hold),
        .stat_req      (stat_req),
        .stat_ack      (stat_ack),
        .stat_hold     (stat_hold)
    );

    ste_core_xing u_core_xing (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .cfg_req            (cfg_req),
        .cfg_ack            (cfg_ack),
        .cfg_hold           (cfg_hold),
        .stat_req           (stat_req),
        .stat_ack           (stat_ack),
        .stat_hold          (stat_hold),
        .cfg_valid          (cfg_valid),
        .cfg_enable         (cfg_enable),
        .cfg_regularize     (cfg_regularize),
        .cfg_match_limit    (cfg_match_limit),
        .stat_tiles_done    (stat_tiles_done),
        .stat_tiles_dropped (stat_tiles_dropped),
        .stat_busy          (stat_busy),
        .stat_err_early     (stat_err_early),
        .stat_err_missing   (stat_err_missing),
        .stat_err_count     (stat_err_count)
    );

    // PASS-THROUGH

    ste_pass u_pass (
        .bus_clk      (bus_clk),
        .bus_rst_n    (bus_rst_n),
        .scan_en      (scan_en),
        .bf_in_data   (bf_in_data),
        .bf_in_valid  (bf_in_valid),
        .bf_out_data  (bf_out_data),
        .bf_out_valid (bf_out_valid)
    );

    // TILE LOADER

    logic [3:0]       ld_sb_we;
    logic [3:0]       ld_sb_half;
    logic [1:0]       ld_sb_bank;
    logic [7:0]       ld_sb_addr;
    logic [63:0]      ld_sb_data;
    logic             ld_kb_we;
    logic             ld_kb_half;
    logic             ld_kb_bank;
    logic [7:0]       ld_kb_addr;
    logic [63:0]      ld_kb_data;
    logic             ld_pt_we;
    logic             ld_pt_half;
    logic [7:0]       ld_pt_addr;
    logic [63:0]      ld_pt_data;
    logic [1:0]       tile_ready;
    logic [1:0][8:0]  tile_points;
    logic [1:0]       tile_regularize;
    logic [1:0][15:0] tile_match_limit;
    logic             tile_taken;
    logic             tile_taken_half;
    logic             band_release;
    logic             band_release_half;
    logic             table_release;
    logic             table_release_half;
    logic             loader_busy;
    logic             search_idle;

    ste_loader u_loader (
        .clk                (core_clk),
        .rst                (core_rst),
        .tile_tdata         (tile_tdata),
        .tile_tvalid        (tile_tvalid),
        .tile_tready        (tile_tready),
        .tile_tlast         (tile_tlast),
        .cfg_valid          (cfg_valid),
        .cfg_enable         (cfg_enable),
        .cfg_regularize     (cfg_regularize),
        .cfg_match_limit    (cfg_match_limit),
        .ld_sb_we           (ld_sb_we),
        .ld_sb_half         (ld_sb_half),
        .ld_sb_bank         (ld_sb_bank),
        .ld_sb_addr         (ld_sb_addr),
        .ld_sb_data         (ld_sb_data),
        .ld_kb_we           (ld_kb_we),
        .ld_kb_half         (ld_kb_half),
        .ld_kb_bank         (ld_kb_bank),
        .ld_kb_addr         (ld_kb_addr),
        .ld_kb_data         (ld_kb_data),
        .ld_pt_we           (ld_pt_we),
        .ld_pt_half         (ld_pt_half),
        .ld_pt_addr         (ld_pt_addr),
        .ld_pt_data         (ld_pt_data),
        .tile_ready         (tile_ready),
        .tile_points        (tile_points),
        .tile_regularize    (tile_regularize),
        .tile_match_limit   (tile_match_limit),
        .tile_taken         (tile_taken),
        .tile_taken_half    (tile_taken_half),
        .band_release       (band_release),
        .band_release_half  (band_release_half),
        .table_release      (table_release),
        .table_release_half (table_release_half),
        .loader_busy        (loader_busy),
        .stat_tiles_done    (stat_tiles_done),
        .stat_tiles_dropped (stat_tiles_dropped),
        .stat_err_early     (stat_err_early),
        .stat_err_missing   (stat_err_missing),
        .stat_err_count     (stat_err_count)
    );

    assign stat_busy = loader_busy || !search_idle;

    // POINT SEQUENCER

    logic             seq_pt_req;
    logic             seq_pt_we;
    logic             seq_pt_half;
    logic [7:0]       seq_pt_addr;
    logic [63:0]      seq_pt_wdata;
    logic             seq_pt_grant;
    logic [63:0]      seq_pt_rdata;
    logic             cmd_valid;
    logic             cmd_ready;
    logic             cmd_half;
    logic [6:0]       cmd_cx;
    logic [5:0]       cmd_cy;
    logic [6:0]       cmd_kx;
    logic [5:0]       cmd_ky;
    logic             rsp_valid;
    logic [4:0]       rsp_dx;
    logic [4:0]       rsp_dy;
    logic [4:0]       rsp_fracx;
    logic [4:0]       rsp_fracy;
    logic             rsp_no_texture;
    logic             rsp_edge_x;
    logic             rsp_edge_y;
    logic [15:0]      rsp_minsad;
    logic [1:0][8:0]  result_count;

    ste_seq u_seq (
        .clk                (core_clk),
        .rst                (core_rst),
        .tile_ready         (tile_ready),
        .tile_points        (tile_points),
        .tile_regularize    (tile_regularize),
        .tile_match_limit   (tile_match_limit),
        .tile_taken         (tile_taken),
        .tile_taken_half    (tile_taken_half),
        .band_release       (band_release),
        .band_release_half  (band_release_half),
        .seq_pt_req         (seq_pt_req),
        .seq_pt_we          (seq_pt_we),
        .seq_pt_half        (seq_pt_half),
        .seq_pt_addr        (seq_pt_addr),
        .seq_pt_wdata       (seq_pt_wdata),
        .seq_pt_grant       (seq_pt_grant),
        .seq_pt_rdata       (seq_pt_rdata),
        .cmd_valid          (cmd_valid),
        .cmd_ready          (cmd_ready),
        .cmd_half           (cmd_half),
        .cmd_cx             (cmd_cx),
        .cmd_cy             (cmd_cy),
        .cmd_kx             (cmd_kx),
        .cmd_ky             (cmd_ky),
        .rsp_valid          (rsp_valid),
        .rsp_dx             (rsp_dx),
        .rsp_dy             (rsp_dy),
        .rsp_fracx          (rsp_fracx),
        .rsp_fracy          (rsp_fracy),
        .rsp_no_texture     (rsp_no_texture),
        .rsp_edge_x         (rsp_edge_x),
        .rsp_edge_y         (rsp_edge_y),
        .rsp_minsad         (rsp_minsad),
        .result_count       (result_count),
        .table_release      (table_release),
        .table_release_half (table_release_half)
    );

    // SEARCH ENGINE

    logic             sb_re;
    logic             sb_half;
    logic [3:0][7:0]  sb_addr;
    logic [3:0][63:0] sb_rdata;
    logic             kb_re;
    logic             kb_half;
    logic [1:0][7:0]  kb_addr;
    logic [1:0][63:0] kb_rdata;

    ste_search #(.LANES(LANES)) u_search (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_half       (cmd_half),
        .cmd_cx         (cmd_cx),
        .cmd_cy         (cmd_cy),
        .cmd_kx         (cmd_kx),
        .cmd_ky         (cmd_ky),
        .rsp_valid      (rsp_valid),
        .rsp_dx         (rsp_dx),
        .rsp_dy         (rsp_dy),
        .rsp_fracx      (rsp_fracx),
        .rsp_fracy      (rsp_fracy),
        .rsp_no_texture (rsp_no_texture),
        .rsp_edge_x     (rsp_edge_x),
        .rsp_edge_y     (rsp_edge_y),
        .rsp_minsad     (rsp_minsad),
        .search_idle    (search_idle),
        .sb_re          (sb_re),
        .sb_half        (sb_half),
        .sb_addr        (sb_addr),
        .sb_rdata       (sb_rdata),
        .kb_re          (kb_re),
        .kb_half        (kb_half),
        .kb_addr        (kb_addr),
        .kb_rdata       (kb_rdata)
    );

    // MEMORIES

    logic        str_pt_req;
    logic        str_pt_half;
    logic [7:0]  str_pt_addr;
    logic        str_pt_grant;
    logic [63:0] str_pt_rdata;

    ste_banks u_banks (
        .clk          (core_clk),
        .ld_sb_we     (ld_sb_we),
        .ld_sb_half   (ld_sb_half),
        .ld_sb_bank   (ld_sb_bank),
        .ld_sb_addr   (ld_sb_addr),
        .ld_sb_data   (ld_sb_data),
        .ld_kb_we     (ld_kb_we),
        .ld_kb_half   (ld_kb_half),
        .ld_kb_bank   (ld_kb_bank),
        .ld_kb_addr   (ld_kb_addr),
        .ld_kb_data   (ld_kb_data),
        .ld_pt_we     (ld_pt_we),
        .ld_pt_half   (ld_pt_half),
        .ld_pt_addr   (ld_pt_addr),
        .ld_pt_data   (ld_pt_data),
        .sb_re        (sb_re),
        .sb_half      (sb_half),
        .sb_addr      (sb_addr),
        .sb_rdata     (sb_rdata),
        .kb_re        (kb_re),
        .kb_half      (kb_half),
        .kb_addr      (kb_addr),
        .kb_rdata     (kb_rdata),
        .seq_pt_req   (seq_pt_req),
        .seq_pt_we    (seq_pt_we),
        .seq_pt_half  (seq_pt_half),
        .seq_pt_addr  (seq_pt_addr),
        .seq_pt_wdata (seq_pt_wdata),
        .seq_pt_grant (seq_pt_grant),
        .seq_pt_rdata (seq_pt_rdata),
        .str_pt_req   (str_pt_req),
        .str_pt_half  (str_pt_half),
        .str_pt_addr  (str_pt_addr),
        .str_pt_grant (str_pt_grant),
        .str_pt_rdata (str_pt_rdata)
    );

    // RESULT STREAMER

    ste_streamer u_streamer (
        .clk                (core_clk),
        .rst                (core_rst),
        .result_count       (result_count),
        .tile_points        (tile_points),
        .table_release      (table_release),
        .table_release_half (table_release_half),
        .str_pt_req         (str_pt_req),
        .str_pt_half        (str_pt_half),
        .str_pt_addr        (str_pt_addr),
        .str_pt_grant       (str_pt_grant),
        .str_pt_rdata       (str_pt_rdata),
        .res_tdata          (res_tdata),
        .res_tvalid         (res_tvalid),
        .res_tready         (res_tready),
        .res_tlast          (res_tlast)
    );

endmodule
