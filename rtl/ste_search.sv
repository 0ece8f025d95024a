// Search engine that runs the coarse and fine block matching of each point command.
module ste_search #(
    parameter int LANES = 16
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // point commands
    input  logic             cmd_valid,
    output logic             cmd_ready,
    input  logic             cmd_half,
    input  logic [6:0]       cmd_cx,
    input  logic [5:0]       cmd_cy,
    input  logic [6:0]       cmd_kx,
    input  logic [5:0]       cmd_ky,

    // results
    output logic             rsp_valid,
    output logic [4:0]       rsp_dx,
    output logic [4:0]       rsp_dy,
    output logic [4:0]       rsp_fracx,
    output logic [4:0]       rsp_fracy,
    output logic             rsp_no_texture,
    output logic             rsp_edge_x,
    output logic             rsp_edge_y,
    output logic [15:0]      rsp_minsad,
    output logic             search_idle,

    // search banks
    output logic             sb_re,
    output logic             sb_half,
    output logic [3:0][7:0]  sb_addr,
    input  logic [3:0][63:0] sb_rdata,

    // kernel banks
    output logic             kb_re,
    output logic             kb_half,
    output logic [1:0][7:0]  kb_addr,
    input  logic [1:0][63:0] kb_rdata
);

    // COMMAND SLOT

    // One command waits here while its kernel is loaded into the buffer half
    // that the running point does not use.
    logic       slot_valid;
    logic       slot_loaded;
    logic       slot_half;
    logic       slot_buffer;
    logic [6:0] slot_cx;
    logic [5:0] slot_cy;
    logic       next_buffer;
    logic       accept;
    logic       launch;
    logic       load_done;

    assign cmd_ready = !slot_valid && !rst;
    assign accept = cmd_valid && cmd_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
            slot_loaded <= 1'b0;
            next_buffer <= 1'b0;
        end else begin
            if (accept) begin
                slot_valid <= 1'b1;
                slot_loaded <= 1'b0;
                next_buffer <= !next_buffer;
            end else begin
                if (launch) begin
                    slot_valid <= 1'b0;
                end
                if (load_done) begin
                    slot_loaded <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            slot_half <= cmd_half;
            slot_buffer <= next_buffer;
            slot_cx <= cmd_cx;
            slot_cy <= cmd_cy;
        end
    end

    // POINT CONTROL

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] COARSE = 2'd1;
    localparam logic [1:0] WAIT = 2'd2;
    localparam logic [1:0] FINE = 2'd3;

    logic [1:0]  state;
    logic        point_half;
    logic        point_buffer;
    logic [6:0]  point_cx;
    logic [5:0]  point_cy;
    logic [4:0]  origin_dx;         // coarse minimum of the point in its fine pass
    logic [4:0]  origin_dy;

    logic        fetch_ready;
    logic        turn;
    logic        coarse_done;
    logic        fine_done;
    logic [15:0] min_sad;
    logic [4:0]  min_dx;
    logic [4:0]  min_dy;

    // The next coarse pass follows the last fine row fetch directly, while
    // the fine rows still drain through the lanes.
    assign launch = slot_valid && slot_loaded && fetch_ready && (state == IDLE || state == FINE);
    assign turn = state == WAIT && coarse_done;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (launch) begin
                        state <= COARSE;
                    end
                end
                COARSE: begin
                    if (fetch_ready) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (coarse_done) begin
                        state <= FINE;
                    end
                end
                default: begin
                    if (launch) begin
                        state <= COARSE;
                    end else if (fetch_ready) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            point_half <= slot_half;
            point_buffer <= slot_buffer;
            point_cx <= slot_cx;
            point_cy <= slot_cy;
        end
        if (turn) begin
            origin_dx <= min_dx;
            origin_dy <= min_dy;
        end
    end

    // OUTSTANDING COMMANDS

    logic [1:0] outstanding;

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding <= 2'd0;
        end else if (accept && !rsp_valid) begin
            outstanding <= outstanding + 2'd1;
        end else if (rsp_valid && !accept) begin
            outstanding <= outstanding - 2'd1;
        end
    end

    assign search_idle = outstanding == 2'd0;

    // KERNEL BUFFER

    logic             kernel_read;
    logic             kernel_buffer;
    logic [3:0]       kernel_line;
    logic             token_hold;
    logic             token_second;
    logic [1:0]       token_rotate;
    logic [2:0]       token_shift;
    logic             token_fine;
    logic             token_subpass;
    logic             token_first;
    logic             token_last;
    logic [4:0]       token_dy;
    logic             token_pass_first;
    logic             token_pass_last;
    logic [15:0][7:0] kernel_row;

    ste_kbuf u_kbuf (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .load_start  (accept),
        .load_buffer (next_buffer),
        .load_half   (cmd_half),
        .load_kx     (cmd_kx),
        .load_ky     (cmd_ky),
        .load_done   (load_done),
        .kb_re       (kb_re),
        .kb_half     (kb_half),
        .kb_addr     (kb_addr),
        .kb_rdata    (kb_rdata),
        .read_valid  (kernel_read),
        .read_buffer (kernel_buffer),
        .read_row    (kernel_line),
        .kernel_row  (kernel_row)
    );

    // WINDOW FETCH

    ste_fetch #(
        .LANES (LANES)
    ) u_fetch (
        .clk              (clk),
        .rst              (rst),
        .start            (launch || turn),
        .start_fine       (turn),
        .start_half       (turn ? point_half : slot_half),
        .start_buffer     (turn ? point_buffer : slot_buffer),
        .start_cx         (turn ? point_cx : slot_cx),
        .start_cy         (turn ? point_cy : slot_cy),
        .start_dx         (min_dx),
        .start_dy         (min_dy),
        .ready            (fetch_ready),
        .sb_re            (sb_re),
        .sb_half          (sb_half),
        .sb_addr          (sb_addr),
        .kernel_read      (kernel_read),
        .kernel_buffer    (kernel_buffer),
        .kernel_line      (kernel_line),
        .token_hold       (token_hold),
        .token_second     (token_second),
        .token_rotate     (token_rotate),
        .token_shift      (token_shift),
        .token_fine       (token_fine),
        .token_subpass    (token_subpass),
        .token_first      (token_first),
        .token_last       (token_last),
        .token_dy         (token_dy),
        .token_pass_first (token_pass_first),
        .token_pass_last  (token_pass_last)
    );

    // ROW ALIGNER

    logic [22:0][7:0]      row_low;
    logic [LANES+6:0][7:0] row_high;

    ste_align #(
        .LANES (LANES)
    ) u_align (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .fetch_valid  (sb_re),
        .fetch_hold   (token_hold),
        .fetch_second (token_second),
        .fetch_rotate (token_rotate),
        .fetch_shift  (token_shift),
        .sb_rdata     (sb_rdata),
        .row_low      (row_low),
        .row_high     (row_high)
    );

    // ROW TOKEN PIPELINE

    // One entry per stage from the bank read to the accumulators. The first
    // read of a five-word row carries no row and stops at the bank read.
    localparam int READ = 0;
    localparam int DIFF = 1;
    localparam int QUAD = 2;
    localparam int SUM = 3;
    localparam int ACC = 4;
    localparam int DONE = 5;

    logic [DONE:READ]      stage_valid;
    logic [DONE:READ]      stage_fine;
    logic [DONE:READ]      stage_subpass;
    logic [DONE:READ]      stage_first;
    logic [DONE:READ]      stage_last;
    logic [DONE:READ][4:0] stage_dy;
    logic [DONE:READ]      stage_pass_first;
    logic [DONE:READ]      stage_pass_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[ACC:READ], sb_re && !token_hold};
        end
    end

    always_ff @(posedge clk) begin
        stage_fine <= {stage_fine[ACC:READ], token_fine};
        stage_subpass <= {stage_subpass[ACC:READ], token_subpass};
        stage_first <= {stage_first[ACC:READ], token_first};
        stage_last <= {stage_last[ACC:READ], token_last};
        stage_dy <= {stage_dy[ACC:READ], token_dy};
        stage_pass_first <= {stage_pass_first[ACC:READ], token_pass_first};
        stage_pass_last <= {stage_pass_last[ACC:READ], token_pass_last};
    end

    // SAD ARRAY

    logic [LANES-1:0][15:0] sad;

    ste_sad_array #(
        .LANES (LANES)
    ) u_array (
        .clk        (clk),
        .scan_en    (scan_en),
        .row_low    (row_low),
        .row_high   (row_high),
        .kernel_row (kernel_row),
        .copy_valid (stage_valid[READ]),
        .copy_fine  (stage_fine[READ]),
        .diff_valid (stage_valid[DIFF]),
        .diff_fine  (stage_fine[DIFF]),
        .quad_valid (stage_valid[QUAD]),
        .quad_fine  (stage_fine[QUAD]),
        .sum_valid  (stage_valid[SUM]),
        .sum_fine   (stage_fine[SUM]),
        .acc_valid  (stage_valid[ACC]),
        .acc_fine   (stage_fine[ACC]),
        .acc_first  (stage_first[ACC]),
        .sad        (sad)
    );

    // MINIMUM SELECTOR

    logic [4:0][6:0][15:0] grid;

    ste_minsel #(
        .LANES (LANES)
    ) u_minsel (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .sad              (sad),
        .group_done       (stage_valid[DONE] && stage_last[DONE]),
        .group_fine       (stage_fine[DONE]),
        .group_subpass    (stage_subpass[DONE]),
        .group_dy         (stage_dy[DONE]),
        .group_pass_first (stage_pass_first[DONE]),
        .group_pass_last  (stage_pass_last[DONE]),
        .min_sad          (min_sad),
        .min_dx           (min_dx),
        .min_dy           (min_dy),
        .coarse_done      (coarse_done),
        .fine_done        (fine_done),
        .grid             (grid)
    );

    // SUB-PIXEL FIT

    ste_fit u_fit (
        .clk            (clk),
        .rst            (rst),
        .start          (fine_done),
        .origin_dx      (origin_dx),
        .origin_dy      (origin_dy),
        .min_dx         (min_dx),
        .min_dy         (min_dy),
        .min_sad        (min_sad),
        .grid           (grid),
        .rsp_valid      (rsp_valid),
        .rsp_dx         (rsp_dx),
        .rsp_dy         (rsp_dy),
        .rsp_fracx      (rsp_fracx),
        .rsp_fracy      (rsp_fracy),
        .rsp_no_texture (rsp_no_texture),
        .rsp_edge_x     (rsp_edge_x),
        .rsp_edge_y     (rsp_edge_y),
        .rsp_minsad     (rsp_minsad)
    );

endmodule
