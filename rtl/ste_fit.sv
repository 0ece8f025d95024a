// Sub-pixel parabola fits in x and then y through one small restoring divider.
module ste_fit (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  start,
    input  logic [4:0]            origin_dx,
    input  logic [4:0]            origin_dy,
    input  logic [4:0]            min_dx,
    input  logic [4:0]            min_dy,
    input  logic [15:0]           min_sad,
    input  logic [4:0][6:0][15:0] grid,

    output logic                  rsp_valid,
    output logic [4:0]            rsp_dx,
    output logic [4:0]            rsp_dy,
    output logic [4:0]            rsp_fracx,
    output logic [4:0]            rsp_fracy,
    output logic                  rsp_no_texture,
    output logic                  rsp_edge_x,
    output logic                  rsp_edge_y,
    output logic [15:0]           rsp_minsad
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] PROBE_A = 3'd1;
    localparam logic [2:0] PROBE_C = 3'd2;
    localparam logic [2:0] SETUP = 3'd3;
    localparam logic [2:0] SPLIT = 3'd4;
    localparam logic [2:0] SCALE = 3'd5;
    localparam logic [2:0] DIVIDE = 3'd6;
    localparam logic [2:0] FINISH = 3'd7;

    logic [2:0] state;
    logic       axis;           // 0 for x, 1 for y
    logic [1:0] iteration;

    // GRID NEIGHBOURS

    // One grid read a cycle, the neighbour before the centre on the axis
    // and then the one after it.
    logic [2:0]        centre_row;
    logic [2:0]        centre_column;
    logic [15:0]       centre;
    logic              y_edge;

    always_ff @(posedge clk) begin
        if (state == IDLE && start) begin
            centre_row <= 3'(min_dy + 5'd2);
            centre_column <= 3'(min_dx + 5'd3);
            centre <= min_sad;
            y_edge <= min_dy == 5'd2 || min_dy == 5'(-2);
            rsp_dx <= origin_dx + min_dx;
            rsp_dy <= origin_dy + min_dy;
            rsp_minsad <= min_sad;
        end
    end

    logic [34:0][15:0] grid_cells;
    logic [2:0]        probe_row;
    logic [2:0]        probe_column;
    logic [5:0]        probe_index;
    logic [15:0]       probe;

    assign grid_cells = grid;

    always_comb begin
        probe_row = centre_row;
        probe_column = centre_column;
        if (!axis) begin
            probe_column = state == PROBE_A ? centre_column - 3'd1 : centre_column + 3'd1;
        end else if (state == PROBE_A) begin
            probe_row = centre_row == 3'd0 ? 3'd0 : centre_row - 3'd1;
        end else begin
            probe_row = centre_row == 3'd4 ? 3'd4 : centre_row + 3'd1;
        end
        probe_index = {probe_row, 3'd0} - {3'd0, probe_row} + {3'd0, probe_column};
    end

    assign probe = grid_cells[probe_index];

    // SEQUENCE

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= PROBE_A;
                    end
                end
                PROBE_A: begin
                    state <= PROBE_C;
                end
                PROBE_C: begin
                    state <= SETUP;
                end
                SETUP: begin
                    state <= SPLIT;
                end
                SPLIT: begin
                    state <= SCALE;
                end
                SCALE: begin
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    if (iteration == 2'd0) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    if (axis) begin
                        state <= IDLE;
                        rsp_valid <= 1'b1;
                    end else begin
                        state <= PROBE_A;
                    end
                end
            endcase
        end
    end

    // PARABOLA TERMS

    // den = a + c - 2b and the dividend 2|8(a - c)| + den, so that the
    // quotient is |num| / den rounded half away from zero. The terms take
    // three steps with one carry chain each. Where a or c is below b, den
    // wraps, but the fraction is then forced to zero.
    logic [15:0] side_a;
    logic [15:0] side_c;
    logic        below;
    logic [16:0] outer_sum;
    logic [16:0] difference;
    logic        negative;
    logic [15:0] magnitude;
    logic [16:0] denominator;
    logic [22:0] remainder;
    logic [21:0] divisor;
    logic        flat_denominator;
    logic [3:0]  quotient;
    logic [22:0] trial;

    assign negative = difference[16];
    assign trial = remainder - {1'b0, divisor};

    always_ff @(posedge clk) begin
        case (state)
            PROBE_A: begin
                side_a <= probe;
            end
            PROBE_C: begin
                side_c <= probe;
            end
            SETUP: begin
                below <= side_a < centre || side_c < centre;
                outer_sum <= {1'b0, side_a} + {1'b0, side_c};
                difference <= {1'b0, side_a} - {1'b0, side_c};
            end
            SPLIT: begin
                magnitude <= negative ? 16'(-difference) : difference[15:0];
                denominator <= outer_sum - {centre, 1'b0};
            end
            SCALE: begin
                remainder <= {3'd0, magnitude, 4'd0} + {6'd0, denominator};
                divisor <= {1'b0, denominator, 4'd0};
                flat_denominator <= denominator == 17'd0;
                quotient <= 4'd0;
                iteration <= 2'd3;
            end
            DIVIDE: begin
                if (!trial[22]) begin
                    remainder <= trial;
                    quotient[iteration] <= 1'b1;
                end
                divisor <= {1'b0, divisor[21:1]};
                iteration <= iteration - 2'd1;
            end
            default: begin
            end
        endcase
    end

    // RESULT

    logic       fit_edge;
    logic       fit_flat;
    logic [4:0] fraction;

    always_comb begin
        fit_edge = below || (axis && y_edge);
        fit_flat = !fit_edge && flat_denominator;
        if (fit_edge || fit_flat) begin
            fraction = 5'd0;
        end else if (negative) begin
            fraction = -{1'b0, quotient};
        end else begin
            fraction = {1'b0, quotient};
        end
    end

    always_ff @(posedge clk) begin
        if (state == FINISH) begin
            if (axis) begin
                rsp_fracy <= fraction;
                rsp_edge_y <= fit_edge;
                rsp_no_texture <= rsp_no_texture || fit_flat;
                axis <= 1'b0;
            end else begin
                rsp_fracx <= fraction;
                rsp_edge_x <= fit_edge;
                rsp_no_texture <= fit_flat;
                axis <= 1'b1;
            end
        end else if (state == IDLE) begin
            axis <= 1'b0;
        end
    end

endmodule
