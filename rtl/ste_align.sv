// Row aligner from the four search banks into the row register that feeds the lanes.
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
    output logic [LANES+14:0][7:0]  row
);

    // READ STAGE CONTROL

    logic       read_valid;
    logic       read_hold;
    logic       read_second;
    logic [1:0] read_rotate;
    logic [2:0] read_shift;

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
        read_rotate <= fetch_rotate;
        read_shift <= fetch_shift;
    end

    // BANK ROTATE

    logic [3:0][63:0] rotated;

    for (genvar position = 0; position < 4; position++) begin : g_rotate
        assign rotated[position] = sb_rdata[read_rotate + 2'(position)];
    end

    // FIFTH WORD MERGE

    // A five-word row is read twice. The first read leaves its leading word
    // here, and the second read brings the fifth word in that bank's place.
    logic        held_clk;
    logic [63:0] held;

    ste_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (read_valid && read_hold),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held <= rotated[0];
    end

    logic [39:0][7:0] span;

    assign span = {rotated[0], rotated[3], rotated[2], rotated[1], read_second ? held : rotated[0]};

    // BYTE SHIFT AND ROW REGISTER

    logic [LANES+14:0][7:0] shifted;
    logic                   row_clk;

    always_comb begin
        for (int position = 0; position < LANES + 15; position++) begin
            shifted[position] = span[position + 32'(read_shift)];
        end
    end

    ste_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (read_valid && !read_hold),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row <= shifted;
    end

endmodule
