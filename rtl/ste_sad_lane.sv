// One SAD lane that scores a 16-pixel window row against the kernel row and sums a row group.
module ste_sad_lane (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             diff_en,
    input  logic             quad_en,
    input  logic             sum_en,
    input  logic             acc_en,
    input  logic             acc_first,
    input  logic [15:0][7:0] window,
    input  logic [15:0][7:0] kernel,
    output logic [15:0]      sad
);

    // ABSOLUTE DIFFERENCES

    // A negative difference d is taken as (d XOR sign) + sign. The sign bits
    // go into the adder tree as carry inputs, which saves a negation per pixel.
    logic [15:0][7:0] folded_next;
    logic [15:0]      negative_next;
    logic [15:0][7:0] folded;
    logic [15:0]      negative;
    logic             diff_clk;

    for (genvar pixel = 0; pixel < 16; pixel++) begin : g_pixel
        logic [8:0] difference;

        assign difference = {1'b0, window[pixel]} - {1'b0, kernel[pixel]};
        assign negative_next[pixel] = difference[8];
        assign folded_next[pixel] = difference[7:0] ^ {8{difference[8]}};
    end

    ste_clock_gate u_diff_gate (
        .clk         (clk),
        .enable      (diff_en),
        .test_enable (scan_en),
        .gated_clk   (diff_clk)
    );

    always_ff @(posedge diff_clk) begin
        folded <= folded_next;
        negative <= negative_next;
    end

    // PAIR AND QUAD LEVELS

    // Signs 0, 2 ... 14 enter the pair adders, 1, 5, 9, 13 the quad adders,
    // and 3, 11, 7, 15 the later adders.
    logic [7:0][8:0] pair_sum;
    logic [3:0][9:0] quad_next;
    logic [3:0][9:0] quad_sum;
    logic [3:0]      late_sign;
    logic            quad_clk;

    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
        assign pair_sum[pair] = {1'b0, folded[2*pair]} + {1'b0, folded[2*pair+1]} + {8'd0, negative[2*pair]};
    end

    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
        assign quad_next[quad] = {1'b0, pair_sum[2*quad]} + {1'b0, pair_sum[2*quad+1]} + {9'd0, negative[4*quad+1]};
    end

    ste_clock_gate u_quad_gate (
        .clk         (clk),
        .enable      (quad_en),
        .test_enable (scan_en),
        .gated_clk   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
        quad_sum <= quad_next;
        late_sign <= {negative[15], negative[7], negative[11], negative[3]};
    end

    // REST OF THE TREE

    logic [10:0] low_sum;
    logic [10:0] high_sum;
    logic [11:0] row_sum;
    logic        row_sign;
    logic        sum_clk;

    assign low_sum = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]} + {10'd0, late_sign[0]};
    assign high_sum = {1'b0, quad_sum[2]} + {1'b0, quad_sum[3]} + {10'd0, late_sign[1]};

    ste_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_en),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        row_sum <= {1'b0, low_sum} + {1'b0, high_sum} + {11'd0, late_sign[2]};
        row_sign <= late_sign[3];
    end

    // ACCUMULATOR

    logic acc_clk;

    ste_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (acc_en),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
        if (acc_first) begin
            sad <= {4'd0, row_sum} + {15'd0, row_sign};
        end else begin
            sad <= sad + {4'd0, row_sum} + {15'd0, row_sign};
        end
    end

endmodule
