// SAD array of LANES lanes, with the lanes a pass leaves idle clock gated at every stage.
module ste_sad_array #(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic [LANES+14:0][7:0] row,
    input  logic [15:0][7:0]       kernel_row,

    // row tokens at each lane stage
    input  logic                   diff_valid,
    input  logic                   diff_fine,
    input  logic                   sum_valid,
    input  logic                   sum_fine,
    input  logic                   acc_valid,
    input  logic                   acc_fine,
    input  logic                   acc_first,

    output logic [LANES-1:0][15:0] sad
);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        // The coarse pass uses every lane at 16 lanes and lanes 0 to 7 below.
        // The fine pass uses the top seven lanes.
        localparam bit COARSE = LANES == 16 || lane < 8;
        localparam bit FINE = lane >= LANES - 7;

        ste_sad_lane u_lane (
            .clk       (clk),
            .scan_en   (scan_en),
            .diff_en   (diff_valid && (diff_fine ? FINE : COARSE)),
            .sum_en    (sum_valid && (sum_fine ? FINE : COARSE)),
            .acc_en    (acc_valid && (acc_fine ? FINE : COARSE)),
            .acc_first (acc_first),
            .window    (row[lane+15:lane]),
            .kernel    (kernel_row),
            .sad       (sad[lane])
        );
    end

endmodule
