// Beamformer bus pass-through with one register stage.
module ste_pass (
    input  logic         bus_clk,
    input  logic         bus_rst_n,
    input  logic         scan_en,
    input  logic [255:0] bf_in_data,
    input  logic         bf_in_valid,
    output logic [255:0] bf_out_data,
    output logic         bf_out_valid
);

    logic bus_rst_n_synced;
    logic data_clk;

    ste_sync u_bus_rst_sync (
        .clk (bus_clk),
        .d   (bus_rst_n),
        .q   (bus_rst_n_synced)
    );

    // VALID STAGE
    always_ff @(posedge bus_clk) begin
        bf_out_valid <= bus_rst_n_synced & bf_in_valid;
    end

    // DATA STAGE
    ste_clock_gate u_data_gate (
        .clk         (bus_clk),
        .enable      (bf_in_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        bf_out_data <= bf_in_data;
    end

endmodule
