// Window fetcher that walks the coarse and fine passes and reads one search-band row a cycle.
module ste_fetch #(
    parameter int LANES = 16
) (
    input  logic            clk,
    input  logic            rst,

    // pass request
    input  logic            start,
    input  logic            start_fine,
    input  logic            start_half,
    input  logic            start_buffer,
    input  logic [6:0]      start_cx,
    input  logic [5:0]      start_cy,
    input  logic [4:0]      start_dx,
    input  logic [4:0]      start_dy,
    output logic            ready,

    // search banks
    output logic            sb_re,
    output logic            sb_half,
    output logic [3:0][7:0] sb_addr,

    // kernel row read, one cycle ahead of sb_re
    output logic            kernel_read,
    output logic            kernel_buffer,
    output logic [3:0]      kernel_line,

    // row token, in step with sb_re
    output logic            token_hold,
    output logic            token_second,
    output logic [1:0]      token_rotate,
    output logic [2:0]      token_shift,
    output logic            token_fine,
    output logic            token_subpass,
    output logic            token_first,
    output logic            token_last,
    output logic [4:0]      token_dy,
    output logic            token_pass_first,
    output logic            token_pass_last
);

    localparam bit SPLIT = LANES < 16;
    localparam logic [4:0] FINE_LANE = 5'(LANES - 7);

    // PASS STATE

    logic       busy;
    logic       fine;
    logic       half;
    logic       buffer;
    logic       five_word;      // coarse row spans five words
    logic [6:0] column;         // first column the lanes need
    logic [5:0] base_row;
    logic [5:0] group_row;
    logic [5:0] row;
    logic       subpass;
    logic [3:0] group;
    logic [3:0] row_index;
    logic       second;

    logic [5:0] step;
    logic [3:0] last_row;
    logic [3:0] last_group;
    logic       last_subpass;
    logic       row_done;
    logic       group_done;
    logic       pass_done;

    always_comb begin
        step = fine ? 6'd1 : 6'd2;
        last_row = fine ? 4'd15 : 4'd7;
        last_group = fine ? 4'd4 : 4'd8;
        last_subpass = fine || !SPLIT || subpass;
        row_done = !five_word || second;
        group_done = row_done && row_index == last_row;
        pass_done = busy && group_done && group == last_group && last_subpass;
    end

    assign ready = !busy || pass_done;

    // PASS START

    logic [6:0] start_column;
    logic [5:0] start_row;
    logic       start_five_word;

    assign start_column = start_fine ? start_cx - 7'd11 + {{2{start_dx[4]}}, start_dx} : start_cx - 7'd16;
    assign start_row = start_fine ? start_cy - 6'd10 + {start_dy[4], start_dy} : start_cy - 6'd16;
    assign start_five_word = !start_fine && !SPLIT && start_column[2:1] != 2'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (start && ready) begin
            busy <= 1'b1;
        end else if (pass_done) begin
            busy <= 1'b0;
        end
    end

    // ROW WALK

    always_ff @(posedge clk) begin
        if (start && ready) begin
            fine <= start_fine;
            half <= start_half;
            buffer <= start_buffer;
            five_word <= start_five_word;
            column <= start_column;
            base_row <= start_row;
            group_row <= start_row;
            row <= start_row;
            subpass <= 1'b0;
            group <= 4'd0;
            row_index <= 4'd0;
            second <= 1'b0;
        end else if (busy) begin
            if (!row_done) begin
                second <= 1'b1;
            end else if (!group_done) begin
                second <= 1'b0;
                row_index <= row_index + 4'd1;
                row <= row + step;
            end else if (group != last_group) begin
                second <= 1'b0;
                row_index <= 4'd0;
                group <= group + 4'd1;
                group_row <= group_row + step;
                row <= group_row + step;
            end else begin
                second <= 1'b0;
                row_index <= 4'd0;
                group <= 4'd0;
                subpass <= 1'b1;
                column <= column + 7'd8;
                group_row <= base_row;
                row <= base_row;
            end
        end
    end

    // BANK ADDRESSES

    // Bank b reads the word of the needed span that falls in it. On the
    // second read of a five-word row the first bank moves on to the fifth word.
    logic [7:0]      word_base;
    logic [7:0]      word_next;
    logic [2:0]      split_bank;     // banks below it read word_next
    logic [3:0][7:0] bank_addr;
    logic [4:0]      origin;

    assign word_base = {row, column[6:5]};
    assign word_next = word_base + 8'd1;

    assign split_bank = {1'b0, column[4:3]} + {2'd0, second};

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign bank_addr[bank] = 3'(bank) < split_bank ? word_next : word_base;
    end

    // Row register byte 0 sits at this column, so fine lane LANES-7 starts on the span.
    assign origin = column[4:0] - (fine ? FINE_LANE : 5'd0);

    // KERNEL ROW LEAD

    // The kernel buffer takes its row select a cycle before the bank read,
    // because the kernel row passes two registers on its way to the lanes.
    assign kernel_read = busy && !(five_word && !second);
    assign kernel_buffer = buffer;
    assign kernel_line = fine ? row_index : {row_index[2:0], 1'b0};

    // ADDRESS AND TOKEN REGISTER

    always_ff @(posedge clk) begin
        if (rst) begin
            sb_re <= 1'b0;
        end else begin
            sb_re <= busy;
        end
    end

    always_ff @(posedge clk) begin
        sb_half <= half;
        sb_addr <= bank_addr;
        token_hold <= five_word && !second;
        token_second <= second;
        token_rotate <= origin[4:3];
        token_shift <= origin[2:0];
        token_fine <= fine;
        token_subpass <= subpass;
        token_first <= row_index == 4'd0;
        token_last <= row_index == last_row;
        token_dy <= fine ? {1'b0, group} - 5'd2 : {group, 1'b0} - 5'd8;
        token_pass_first <= group == 4'd0 && !subpass;
        token_pass_last <= group == last_group && last_subpass;
    end

endmodule
