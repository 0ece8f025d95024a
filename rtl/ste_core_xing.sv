// Core side of the configuration and status crossings.
module ste_core_xing (
    input  logic        core_clk,
    input  logic        core_rst,

    // crossing wires
    input  logic        cfg_req,
    output logic        cfg_ack,
    input  logic [17:0] cfg_hold,
    output logic        stat_req,
    input  logic        stat_ack,
    output logic [35:0] stat_hold,

    // configuration to the core
    output logic        cfg_valid,
    output logic        cfg_enable,
    output logic        cfg_regularize,
    output logic [15:0] cfg_match_limit,

    // status from the core
    input  logic [15:0] stat_tiles_done,
    input  logic [15:0] stat_tiles_dropped,
    input  logic        stat_busy,
    input  logic        stat_err_early,
    input  logic        stat_err_missing,
    input  logic        stat_err_count
);

    logic       cfg_req_synced;
    logic       cfg_capture;
    logic       stat_ack_synced;
    logic       stat_start;
    logic [2:0] error_events;
    logic [2:0] error_pending;

    // CONFIGURATION RECEIVE
    ste_sync u_cfg_req_sync (
        .clk (core_clk),
        .d   (cfg_req),
        .q   (cfg_req_synced)
    );

    assign cfg_capture = !core_rst & cfg_req_synced & !cfg_ack;

    always_ff @(posedge core_clk) begin
        cfg_ack <= !core_rst & cfg_req_synced;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            cfg_valid       <= 1'b0;
            cfg_regularize  <= 1'b1;
            cfg_enable      <= 1'b1;
            cfg_match_limit <= 16'hFFFF;
        end else if (cfg_capture) begin
            cfg_valid       <= 1'b1;
            cfg_regularize  <= cfg_hold[17];
            cfg_enable      <= cfg_hold[16];
            cfg_match_limit <= cfg_hold[15:0];
        end
    end

    // STATUS SEND
    ste_sync u_stat_ack_sync (
        .clk (core_clk),
        .d   (stat_ack),
        .q   (stat_ack_synced)
    );

    assign stat_start = !core_rst & !stat_req & !stat_ack_synced;
    assign error_events = {stat_err_count, stat_err_missing, stat_err_early};

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            stat_req <= 1'b0;
        end else if (stat_start) begin
            stat_req <= 1'b1;
        end else if (stat_ack_synced) begin
            stat_req <= 1'b0;
        end
    end

    // Events that arrive while a transfer is in flight wait here for the next one.
    always_ff @(posedge core_clk) begin
        if (core_rst || stat_start) begin
            error_pending <= 3'b000;
        end else begin
            error_pending <= error_pending | error_events;
        end
    end

    // The hold register has no reset, so a core reset never changes a word
    // that the fabric side may be capturing.
    always_ff @(posedge core_clk) begin
        if (stat_start) begin
            stat_hold <= {error_pending | error_events, stat_busy, stat_tiles_dropped, stat_tiles_done};
        end
    end

endmodule
