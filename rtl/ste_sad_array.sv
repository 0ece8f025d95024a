// SAD array of LANES lanes, with the lanes a pass leaves idle clock gated at every stage.
module ste_sad_array #(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic [22:0][7:0]       row_low,
    input  logic [LANES+6:0][7:0]  row_high,
    input  logic [15:0][7:0]       kernel_row,

    // row tokens at each lane stage
    input  logic                   copy_valid,
    input  logic                   copy_fine,
    input  logic                   diff_valid,
    input  logic                   diff_fine,
    input  logic                   quad_valid,
    input  logic                   quad_fine,
    input  logic                   sum_valid,
    input  logic                   sum_fine,
    input  logic                   acc_valid,
    input  logic                   acc_fine,
    input  logic                   acc_first,

    output logic [LANES-1:0][15:0] sad
);

    localparam int GROUPS = (LANES + 3) / 4;

    // The coarse pass uses every lane at 16 lanes and lanes 0 to 7 below.
    // The fine pass uses the top seven lanes.
    function automatic bit coarse_lane(int lane);
        return LANES == 16 || lane < 8;
    endfunction

    function automatic bit fine_lane(int lane);
        return lane >= LANES - 7;
    endfunction

    // KERNEL ROW COPIES

    // Each group of four lanes gets its own copy of the kernel row, placed
    // among its lanes, so that the long wire from the kernel buffer ends in
    // a few flops instead of 16 subtractor rows.
    logic [GROUPS-1:0][15:0][7:0] kernel_copy;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam bit COARSE = coarse_lane(4 * group);
        localparam bit FINE = fine_lane(group == GROUPS - 1 ? LANES - 1 : 4 * group + 3);

        logic copy_clk;

        ste_clock_gate u_copy_gate (
            .clk         (clk),
            .enable      (copy_valid && (copy_fine ? FINE : COARSE)),
            .test_enable (scan_en),
            .gated_clk   (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
            kernel_copy[group] <= kernel_row;
        end
    end

    // LANES

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam bit COARSE = coarse_lane(lane);
        localparam bit FINE = fine_lane(lane);

        logic [15:0][7:0] window;

        if (lane < 8) begin : g_low
            assign window = row_low[lane+15:lane];
        end else begin : g_high
            assign window = row_high[lane+7:lane-8];
        end

        ste_sad_lane u_lane (
            .clk       (clk),
            .scan_en   (scan_en),
            .diff_en   (diff_valid && (diff_fine ? FINE : COARSE)),
            .quad_en   (quad_valid && (quad_fine ? FINE : COARSE)),
            .sum_en    (sum_valid && (sum_fine ? FINE : COARSE)),
            .acc_en    (acc_valid && (acc_fine ? FINE : COARSE)),
            .acc_first (acc_first),
            .window    (window),
            .kernel    (kernel_copy[lane/4]),
            .sad       (sad[lane])
        );
    end

endmodule
