// AHB-Lite register file and the fabric side of both crossings.
module ste_regs #(
    parameter int LANES = 16
) (
    input  logic        fab_clk,
    input  logic        fab_rst,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    // SEQ and NONSEQ are handled alike, and no register is wider than 16 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // crossing wires
    output logic        cfg_req,
    input  logic        cfg_ack,
    output logic [17:0] cfg_hold,
    input  logic        stat_req,
    output logic        stat_ack,
    input  logic [35:0] stat_hold
);

    localparam logic [9:0] INDEX_CTRL        = 10'd0;
    localparam logic [9:0] INDEX_MATCH_LIMIT = 10'd1;
    localparam logic [9:0] INDEX_STATUS      = 10'd2;
    localparam logic [9:0] INDEX_TILES       = 10'd3;
    localparam logic [9:0] INDEX_ERRORS      = 10'd4;
    localparam logic [9:0] INDEX_INFO        = 10'd5;

    logic        transfer_valid;
    logic        transfer_write;
    logic        transfer_illegal;    // not a word, or not aligned
    logic [9:0]  transfer_index;      // haddr[11:2]
    logic        transfer_age;        // spent one edge waiting in reset
    logic        error_second;
    logic        write_done;
    logic [9:0]  phase_index;
    logic [31:0] read_next;

    logic [1:0]  ctrl;                // {regularize, enable}
    logic [15:0] match_limit;
    logic        cfg_synced;
    logic        cfg_fresh;           // transfer in flight carries the last write
    logic        core_busy;
    logic [15:0] tiles_done;
    logic [15:0] tiles_dropped;
    logic [2:0]  errors;

    logic        ctrl_write;
    logic        match_limit_write;
    logic        errors_write;
    logic        config_write;
    logic [1:0]  ctrl_next;
    logic [15:0] match_limit_next;
    logic        cfg_synced_next;
    logic        core_busy_next;
    logic [15:0] tiles_done_next;
    logic [15:0] tiles_dropped_next;
    logic [2:0]  errors_clear;
    logic [2:0]  errors_set;
    logic [2:0]  errors_next;

    logic        cfg_ack_synced;
    logic        cfg_start;
    logic        stat_req_synced;
    logic        stat_capture;

    // ADDRESS PHASE
    // These registers have no reset and capture in reset too, so that a transfer
    // that follows the release of the port is kept. It waits with hreadyout low
    // and is dropped at its second edge in reset.
    always_ff @(posedge fab_clk) begin
        if (ahb_hready) begin
            transfer_valid   <= ahb_hsel & ahb_htrans[1];
            transfer_write   <= ahb_hwrite;
            transfer_illegal <= (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
            transfer_index   <= ahb_haddr[11:2];
            transfer_age     <= 1'b0;
        end else if (fab_rst) begin
            transfer_valid <= transfer_valid & !transfer_age;
            transfer_age   <= 1'b1;
        end else if (transfer_illegal) begin
            transfer_valid <= 1'b0;
        end
    end

    // DATA PHASE RESPONSE
    always_ff @(posedge fab_clk) begin
        error_second <= !fab_rst & transfer_valid & transfer_illegal;
    end

    assign ahb_hreadyout = !(transfer_valid & (fab_rst | transfer_illegal));
    assign ahb_hresp = !fab_rst & ((transfer_valid & transfer_illegal) | error_second);

    assign write_done = ahb_hready & transfer_valid & transfer_write & !transfer_illegal & !fab_rst;

    // REGISTER UPDATE
    assign ctrl_write = write_done & (transfer_index == INDEX_CTRL);
    assign match_limit_write = write_done & (transfer_index == INDEX_MATCH_LIMIT);
    assign errors_write = write_done & (transfer_index == INDEX_ERRORS);
    assign config_write = ctrl_write | match_limit_write;

    assign ctrl_next = fab_rst ? 2'b11 : ctrl_write ? ahb_hwdata[1:0] : ctrl;
    assign match_limit_next = fab_rst ? 16'hFFFF : match_limit_write ? ahb_hwdata[15:0] : match_limit;

    always_comb begin
        if (fab_rst || config_write) begin
            cfg_synced_next = 1'b0;
        end else if (cfg_req && cfg_ack_synced) begin
            cfg_synced_next = cfg_fresh;
        end else begin
            cfg_synced_next = cfg_synced;
        end
    end

    assign core_busy_next = fab_rst ? 1'b0 : stat_capture ? stat_hold[32] : core_busy;
    assign tiles_done_next = fab_rst ? 16'd0 : stat_capture ? stat_hold[15:0] : tiles_done;
    assign tiles_dropped_next = fab_rst ? 16'd0 : stat_capture ? stat_hold[31:16] : tiles_dropped;

    // An event that lands on the clearing write wins, to avoid losing it.
    assign errors_clear = errors_write ? ahb_hwdata[2:0] : 3'b000;
    assign errors_set = stat_capture ? stat_hold[35:33] : 3'b000;
    assign errors_next = fab_rst ? 3'b000 : (errors & ~errors_clear) | errors_set;

    always_ff @(posedge fab_clk) begin
        ctrl          <= ctrl_next;
        match_limit   <= match_limit_next;
        cfg_synced    <= cfg_synced_next;
        core_busy     <= core_busy_next;
        tiles_done    <= tiles_done_next;
        tiles_dropped <= tiles_dropped_next;
        errors        <= errors_next;
    end

    // READ DATA
    // The register is loaded with the value that the addressed register takes
    // at this edge, so a read returns the value held during its data phase.
    assign phase_index = ahb_hready ? ahb_haddr[11:2] : transfer_index;

    always_comb begin
        case (phase_index)
            INDEX_CTRL:        read_next = {30'd0, ctrl_next};
            INDEX_MATCH_LIMIT: read_next = {16'd0, match_limit_next};
            INDEX_STATUS:      read_next = {30'd0, core_busy_next, cfg_synced_next};
            INDEX_TILES:       read_next = {tiles_dropped_next, tiles_done_next};
            INDEX_ERRORS:      read_next = {29'd0, errors_next};
            INDEX_INFO:        read_next = {24'd0, 8'(LANES)};
            default:           read_next = 32'd0;
        endcase
    end

    always_ff @(posedge fab_clk) begin
        ahb_hrdata <= read_next;
    end

    // CONFIGURATION SEND
    ste_sync u_cfg_ack_sync (
        .clk (fab_clk),
        .d   (cfg_ack),
        .q   (cfg_ack_synced)
    );

    assign cfg_start = !fab_rst & !cfg_req & !cfg_ack_synced;

    always_ff @(posedge fab_clk) begin
        if (fab_rst) begin
            cfg_req <= 1'b0;
        end else if (cfg_start) begin
            cfg_req <= 1'b1;
        end else if (cfg_ack_synced) begin
            cfg_req <= 1'b0;
        end
    end

    always_ff @(posedge fab_clk) begin
        if (fab_rst) begin
            cfg_fresh <= 1'b0;
        end else if (cfg_start) begin
            cfg_fresh <= 1'b1;
        end else if (config_write) begin
            cfg_fresh <= 1'b0;
        end
    end

    // The hold register has no reset, so a fabric reset never changes a word
    // that the core may be capturing. It takes the values written at this edge.
    always_ff @(posedge fab_clk) begin
        if (cfg_start) begin
            cfg_hold <= {ctrl_next, match_limit_next};
        end
    end

    // STATUS RECEIVE
    ste_sync u_stat_req_sync (
        .clk (fab_clk),
        .d   (stat_req),
        .q   (stat_req_synced)
    );

    assign stat_capture = !fab_rst & stat_req_synced & !stat_ack;

    always_ff @(posedge fab_clk) begin
        stat_ack <= !fab_rst & stat_req_synced;
    end

endmodule
