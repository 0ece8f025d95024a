// Kernel buffer with two 16x16 pixel register files, one loaded from the kernel banks while the other is read.
module ste_kbuf (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // kernel load
    input  logic             load_start,
    input  logic             load_buffer,
    input  logic             load_half,
    input  logic [6:0]       load_kx,
    input  logic [5:0]       load_ky,
    output logic             load_done,

    // kernel banks
    output logic             kb_re,
    output logic             kb_half,
    output logic [1:0][7:0]  kb_addr,
    input  logic [1:0][63:0] kb_rdata,

    // row read, one cycle ahead of sb_re
    input  logic             read_valid,
    input  logic             read_buffer,
    input  logic [3:0]       read_row,
    output logic [15:0][7:0] kernel_row
);

    // LOAD WALK

    // Each step reads two neighbouring words, one per bank, and keeps the
    // eight kernel pixels that start at the kernel offset inside them.
    logic       loading;
    logic [4:0] load_step;          // kernel row, then which eight pixels
    logic       walk_buffer;
    logic       walk_half;
    logic [4:0] walk_band_row;
    logic [3:0] walk_word;
    logic [2:0] walk_offset;

    always_ff @(posedge clk) begin
        if (rst) begin
            loading <= 1'b0;
        end else if (load_start) begin
            loading <= 1'b1;
        end else if (load_step == 5'd31) begin
            loading <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_start) begin
            load_step <= 5'd0;
            walk_buffer <= load_buffer;
            walk_half <= load_half;
            walk_band_row <= 5'(load_ky - 6'd24);
            walk_word <= 4'(load_kx[6:3] - 4'd1);
            walk_offset <= load_kx[2:0];
        end else if (loading) begin
            load_step <= load_step + 5'd1;
        end
    end

    logic [4:0] band_row;
    logic [8:0] word;

    assign band_row = walk_band_row + {1'b0, load_step[4:1]};
    assign word = {band_row, walk_word + {3'd0, load_step[0]}};

    // KERNEL BANK READ

    logic       pending_buffer;
    logic [3:0] pending_row;
    logic       pending_part;
    logic       pending_swap;
    logic [2:0] pending_offset;
    logic       pending_last;

    always_ff @(posedge clk) begin
        kb_half <= walk_half;
        kb_addr[0] <= word[8:1] + {7'd0, word[0]};
        kb_addr[1] <= word[8:1];
        pending_buffer <= walk_buffer;
        pending_row <= load_step[4:1];
        pending_part <= load_step[0];
        pending_swap <= word[0];
        pending_offset <= walk_offset;
        pending_last <= load_step == 5'd31;
    end

    // BANK DATA STAGE

    logic       fill_valid;
    logic       fill_buffer;
    logic [3:0] fill_row;
    logic       fill_part;
    logic [1:0] fill_order;         // one-hot, bank 0 word first or bank 1 word first
    logic [7:0] fill_shift;         // one-hot pixel offset
    logic       fill_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            kb_re <= 1'b0;
            fill_valid <= 1'b0;
        end else begin
            kb_re <= loading;
            fill_valid <= kb_re;
        end
    end

    always_ff @(posedge clk) begin
        fill_buffer <= pending_buffer;
        fill_row <= pending_row;
        fill_part <= pending_part;
        fill_order <= {pending_swap, !pending_swap};
        for (int offset = 0; offset < 8; offset++) begin
            fill_shift[offset] <= pending_offset == 3'(offset);
        end
        fill_last <= pending_last;
    end

    // PIXEL SELECT

    // One-hot selects keep the path from the bank outputs to two AND-OR levels.
    logic [15:0][7:0] pair;
    logic [7:0][7:0]  pixels;

    assign pair = ({kb_rdata[1], kb_rdata[0]} & {128{fill_order[0]}}) | ({kb_rdata[0], kb_rdata[1]} & {128{fill_order[1]}});

    always_comb begin
        for (int column = 0; column < 8; column++) begin
            pixels[column] = '0;
            for (int offset = 0; offset < 8; offset++) begin
                pixels[column] = pixels[column] | (pair[column + offset] & {8{fill_shift[offset]}});
            end
        end
    end

    // PIXEL REGISTER

    // The selected pixels are registered before they fan out to all 32
    // slices, so that the bank read and the spread over the register files
    // each get a cycle.
    logic            write_valid;
    logic            write_buffer;
    logic [3:0]      write_row;
    logic            write_part;
    logic            write_last;
    logic [7:0][7:0] write_pixels;
    logic            pixel_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            load_done <= 1'b0;
        end else begin
            write_valid <= fill_valid;
            load_done <= write_valid && write_last;
        end
    end

    always_ff @(posedge clk) begin
        write_buffer <= fill_buffer;
        write_row <= fill_row;
        write_part <= fill_part;
        write_last <= fill_last;
    end

    ste_clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (fill_valid),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
        write_pixels <= pixels;
    end

    // REGISTER FILES

    logic [31:0][127:0] store;      // buffer, then kernel row

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
        for (genvar kernel_line = 0; kernel_line < 16; kernel_line++) begin : g_row
            for (genvar part = 0; part < 2; part++) begin : g_part
                logic        slice_clk;
                logic [63:0] slice;

                ste_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write_valid && write_buffer == buffer[0] && write_row == kernel_line[3:0] && write_part == part[0]),
                    .test_enable (scan_en),
                    .gated_clk   (slice_clk)
                );

                always_ff @(posedge slice_clk) begin
                    slice <= write_pixels;
                end

                assign store[16*buffer+kernel_line][64*part +: 64] = slice;
            end
        end
    end

    // ROW SELECT

    // One flop per register-file row, so that no select net reaches more
    // than the 128 bits of its own row.
    logic        select_valid;
    logic [31:0] select_line;

    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int line = 0; line < 32; line++) begin
            select_line[line] <= {read_buffer, read_row} == 5'(line);
        end
    end

    logic [127:0] selected;

    always_comb begin
        selected = '0;
        for (int line = 0; line < 32; line++) begin
            selected = selected | (store[line] & {128{select_line[line]}});
        end
    end

    // KERNEL ROW REGISTER

    // This register is placed beside the register files. The kernel row then
    // has a whole cycle to reach the copies beside the lanes at the far side
    // of the search banks.
    logic kernel_clk;

    ste_clock_gate u_kernel_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (scan_en),
        .gated_clk   (kernel_clk)
    );

    always_ff @(posedge kernel_clk) begin
        kernel_row <= selected;
    end

endmodule
