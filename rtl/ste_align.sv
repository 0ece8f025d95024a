// Row aligner from the four search banks into the row registers that feed the lanes.
module ste_align #(
    parameter int LANES = 16
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    // token at the SRAM pins
    input  logic                    fetch_valid,
    input  logic                    fetch_hold,
    input  logic                    fetch_second,
    input  logic [1:0]              fetch_rotate,
    input  logic [2:0]              fetch_shift,

    input  logic [3:0][63:0]        sb_rdata,
    output logic [22:0][7:0]        row_low,        // bytes 0 to 22, for lanes 0 to 7
    output logic [LANES+6:0][7:0]   row_high        // bytes 8 and up, for lanes 8 and up
);

    // READ STAGE CONTROL

    // The bank and byte selects are decoded a cycle early into one-hot
    // flops, so that only AND-OR levels follow the SRAM outputs.
    logic            read_valid;
    logic            read_hold;
    logic            read_second;
    logic [4:0][3:0] word_select;       // span word, then bank
    logic [7:0]      shift_select;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_hold <= fetch_hold;
        read_second <= fetch_second;
        for (int position = 0; position < 5; position++) begin
            for (int bank = 0; bank < 4; bank++) begin
                word_select[position][bank] <= 2'(bank) == fetch_rotate + 2'(position) && !(position == 0 && fetch_second);
            end
        end
        for (int shift = 0; shift < 8; shift++) begin
            shift_select[shift] <= fetch_shift == 3'(shift);
        end
    end

    // BANK ROTATE

    // Span word 4 comes from the same bank as word 0. A five-word row is
    // read twice, and on the second read word 0 is the one held from the
    // first read.
    logic [4:0][63:0] span_word;
    logic             held_clk;
    logic [63:0]      held;

    always_comb begin
        span_word = '0;
        span_word[0] = held & {64{read_second}};
        for (int position = 0; position < 5; position++) begin
            for (int bank = 0; bank < 4; bank++) begin
                span_word[position] = span_word[position] | (sb_rdata[bank] & {64{word_select[position][bank]}});
            end
        end
    end

    ste_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (read_valid && read_hold),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held <= span_word[0];
    end

    // BYTE SHIFT AND ROW REGISTER

    logic [39:0][7:0]       span;
    logic [LANES+14:0][7:0] shifted;
    logic                   row_clk;

    assign span = span_word;

    always_comb begin
        for (int position = 0; position < LANES + 15; position++) begin
            shifted[position] = '0;
            for (int shift = 0; shift < 8; shift++) begin
                shifted[position] = shifted[position] | (span[position + shift] & {8{shift_select[shift]}});
            end
        end
    end

    ste_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (read_valid && !read_hold),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    // The row is registered once beside each half of the lanes, so that no
    // byte drives more than eight lanes. The copies carry keep, or synthesis
    // merges the bytes they share.
    (* keep *)
    always_ff @(posedge row_clk) begin
        row_low <= shifted[22:0];
    end

    (* keep *)
    always_ff @(posedge row_clk) begin
        row_high <= shifted[LANES+14:8];
    end

endmodule
