// Segment strain from rest and moved spacing, one bit per cycle.
module ste_strain (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic signed [14:0] ux,
    input  logic signed [14:0] uy,
    input  logic signed [14:0] vx,
    input  logic signed [14:0] vy,
    output logic               done,
    output logic [15:0]        strain,
    output logic               no_segment,
    output logic               saturated
);

    typedef enum logic [2:0] {
        STRAIN_IDLE,
        STRAIN_SQUARE,
        STRAIN_FLUSH,
        STRAIN_ROOT,
        STRAIN_CHECK,
        STRAIN_DIVIDE,
        STRAIN_SIGN
    } state_t;

    state_t             state;
    logic [3:0]         step;
    logic               moved_pass;
    logic               second_operand;
    logic [13:0]        moved_x;
    logic [13:0]        moved_y;
    logic [13:0]        waiting_operand;
    logic [13:0]        multiplier;
    logic [27:0]        term;
    logic [27:0]        accumulator;
    logic               carry;
    logic [14:0]        remainder;
    logic [13:0]        root;
    logic [13:0]        rest_length;
    logic [13:0]        moved_length;
    logic [14:0]        dividend;
    logic [14:0]        quotient;
    logic               negative;

    logic [27:0] addend;
    logic [14:0] low_sum;
    logic [13:0] high_sum;
    logic [16:0] root_shifted;
    logic [15:0] root_trial;
    // Only the last step can leave a remainder above 15 bits, and that remainder is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] root_result;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        root_fits;
    logic [14:0] divide_shifted;
    logic [15:0] divide_result;
    logic        divide_fits;
    logic signed [14:0] difference;
    logic [14:0] shortening;
    logic [14:0] magnitude;
    logic        short_segment;
    logic        long_segment;

    // Operands are within +-6464, so 14-bit magnitudes and a 27-bit sum of squares are enough.
    function automatic logic [13:0] magnitude_of(input logic signed [14:0] value);
        return value[14] ? 14'(-value) : 14'(value);
    endfunction

    // Sum of squares, shift and add. The low half carries into the high half one step later,
    // so no step has a carry chain longer than 14 bits.
    assign addend = multiplier[0] ? term : '0;
    assign low_sum = {1'b0, accumulator[13:0]} + {1'b0, addend[13:0]};
    assign high_sum = accumulator[27:14] + addend[27:14] + 14'(carry);

    // Integer square root, two radicand bits a step
    assign root_shifted = {remainder, accumulator[27:26]};
    assign root_trial = {root, 2'b01};
    assign root_result = {1'b0, root_shifted} - {2'b00, root_trial};
    assign root_fits = !root_result[17];

    // Restoring divide, one quotient bit a step
    assign divide_shifted = {remainder[13:0], dividend[14]};
    assign divide_result = {1'b0, divide_shifted} - {2'b00, rest_length};
    assign divide_fits = !divide_result[15];

    assign difference = $signed({1'b0, moved_length}) - $signed({1'b0, rest_length});
    assign shortening = {1'b0, rest_length} - {1'b0, moved_length};
    assign magnitude = difference[14] ? shortening : difference;

    // A quotient of 32768 or more needs a moved length of at least nine times the rest length.
    assign short_segment = rest_length == '0;
    assign long_segment = 18'(difference) >= $signed({1'b0, rest_length, 3'b000});

    // CONTROL

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= STRAIN_IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;

            case (state)
                STRAIN_IDLE: begin
                    if (start) begin
                        step <= 4'd13;
                        state <= STRAIN_SQUARE;
                    end
                end

                STRAIN_SQUARE: begin
                    step <= step - 4'd1;
                    if (step == 4'd0 && !second_operand) begin
                        step <= 4'd13;
                    end else if (step == 4'd0) begin
                        state <= STRAIN_FLUSH;
                    end
                end

                STRAIN_FLUSH: begin
                    step <= 4'd13;
                    state <= STRAIN_ROOT;
                end

                STRAIN_ROOT: begin
                    step <= step - 4'd1;
                    if (step == 4'd0 && !moved_pass) begin
                        step <= 4'd13;
                        state <= STRAIN_SQUARE;
                    end else if (step == 4'd0) begin
                        state <= STRAIN_CHECK;
                    end
                end

                STRAIN_CHECK: begin
                    step <= 4'd14;
                    if (short_segment || long_segment) begin
                        done <= 1'b1;
                        state <= STRAIN_IDLE;
                    end else begin
                        state <= STRAIN_DIVIDE;
                    end
                end

                STRAIN_DIVIDE: begin
                    step <= step - 4'd1;
                    if (step == 4'd0) begin
                        state <= STRAIN_SIGN;
                    end
                end

                default: begin
                    done <= 1'b1;
                    state <= STRAIN_IDLE;
                end
            endcase
        end
    end

    // DATAPATH

    always_ff @(posedge clk) begin
        case (state)
            STRAIN_IDLE: begin
                if (start) begin
                    moved_pass <= 1'b0;
                    second_operand <= 1'b0;
                    moved_x <= magnitude_of(vx);
                    moved_y <= magnitude_of(vy);
                    multiplier <= magnitude_of(ux);
                    term <= 28'(magnitude_of(ux));
                    waiting_operand <= magnitude_of(uy);
                    accumulator <= '0;
                    carry <= 1'b0;
                    no_segment <= 1'b0;
                    saturated <= 1'b0;
                end
            end

            STRAIN_SQUARE: begin
                accumulator <= {high_sum, low_sum[13:0]};
                carry <= low_sum[14];
                multiplier <= multiplier >> 1;
                term <= term << 1;
                if (step == 4'd0) begin
                    second_operand <= 1'b1;
                    multiplier <= waiting_operand;
                    term <= 28'(waiting_operand);
                end
            end

            STRAIN_FLUSH: begin
                accumulator[27:14] <= accumulator[27:14] + 14'(carry);
                carry <= 1'b0;
                remainder <= '0;
                root <= '0;
            end

            STRAIN_ROOT: begin
                accumulator <= accumulator << 2;
                remainder <= root_fits ? root_result[14:0] : root_shifted[14:0];
                root <= {root[12:0], root_fits};
                if (step == 4'd0 && !moved_pass) begin
                    rest_length <= {root[12:0], root_fits};
                    moved_pass <= 1'b1;
                    second_operand <= 1'b0;
                    multiplier <= moved_x;
                    term <= 28'(moved_x);
                    waiting_operand <= moved_y;
                    accumulator <= '0;
                end else if (step == 4'd0) begin
                    moved_length <= {root[12:0], root_fits};
                end
            end

            STRAIN_CHECK: begin
                negative <= difference[14];
                remainder <= 15'(magnitude[14:3]);
                dividend <= {magnitude[2:0], 12'd0};
                quotient <= '0;
                if (short_segment) begin
                    no_segment <= 1'b1;
                    strain <= '0;
                end else if (long_segment) begin
                    saturated <= 1'b1;
                    strain <= 16'h7fff;
                end
            end

            STRAIN_DIVIDE: begin
                remainder <= divide_fits ? divide_result[14:0] : divide_shifted;
                quotient <= {quotient[13:0], divide_fits};
                dividend <= dividend << 1;
            end

            default: begin
                strain <= negative ? 16'(-{1'b0, quotient}) : {1'b0, quotient};
            end
        endcase
    end

endmodule
