// Point sequencer: range check, search commands, regularization, strain and result write-back.
module ste_seq (
    input  logic             clk,
    input  logic             rst,

    // tiles from the loader
    input  logic [1:0]       tile_ready,
    input  logic [1:0][8:0]  tile_points,
    input  logic [1:0]       tile_regularize,
    input  logic [1:0][15:0] tile_match_limit,
    output logic             tile_taken,
    output logic             tile_taken_half,
    output logic             band_release,
    output logic             band_release_half,

    // point table
    output logic             seq_pt_req,
    output logic             seq_pt_we,
    output logic             seq_pt_half,
    output logic [7:0]       seq_pt_addr,
    output logic [63:0]      seq_pt_wdata,
    input  logic             seq_pt_grant,
    // Only the position and prediction fields of a record are read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]      seq_pt_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    // search commands
    output logic             cmd_valid,
    input  logic             cmd_ready,
    output logic             cmd_half,
    output logic [6:0]       cmd_cx,
    output logic [5:0]       cmd_cy,
    output logic [6:0]       cmd_kx,
    output logic [5:0]       cmd_ky,

    // search results
    input  logic             rsp_valid,
    input  logic [4:0]       rsp_dx,
    input  logic [4:0]       rsp_dy,
    input  logic [4:0]       rsp_fracx,
    input  logic [4:0]       rsp_fracy,
    input  logic             rsp_no_texture,
    input  logic             rsp_edge_x,
    input  logic             rsp_edge_y,
    input  logic [15:0]      rsp_minsad,

    // finished records
    output logic [1:0][8:0]  result_count,
    input  logic             table_release,
    input  logic             table_release_half
);

    localparam int QUEUE_DEPTH = 4;

    // POINT TABLE PORT

    logic        read_request;
    logic        write_request;
    logic [63:0] record_data;
    logic [7:0]  dispatch_index;
    logic [7:0]  record_index;
    logic        dispatch_half;
    logic        finish_half;
    logic        read_granted;
    logic        write_granted;

    // Result writes go first, because they hold up the finisher and reads only run ahead.
    assign seq_pt_req = read_request || write_request;
    assign seq_pt_we = write_request;
    assign seq_pt_half = write_request ? finish_half : dispatch_half;
    assign seq_pt_addr = write_request ? record_index : dispatch_index;
    assign seq_pt_wdata = record_data;
    assign read_granted = seq_pt_grant && !write_request;
    assign write_granted = seq_pt_grant && write_request;

    // POINT QUEUE

    logic [QUEUE_DEPTH-1:0][6:0] queue_x;
    logic [QUEUE_DEPTH-1:0][5:0] queue_y;
    logic [QUEUE_DEPTH-1:0][7:0] queue_pdx;
    logic [QUEUE_DEPTH-1:0][7:0] queue_pdy;
    logic [QUEUE_DEPTH-1:0]      queue_outside;
    logic [1:0]                  queue_write;
    logic [1:0]                  queue_read;
    logic [2:0]                  queue_count;
    logic                        queue_push;
    logic                        queue_pop;

    logic [QUEUE_DEPTH-1:0][4:0]  response_dx;
    logic [QUEUE_DEPTH-1:0][4:0]  response_dy;
    logic [QUEUE_DEPTH-1:0][4:0]  response_fracx;
    logic [QUEUE_DEPTH-1:0][4:0]  response_fracy;
    logic [QUEUE_DEPTH-1:0][2:0]  response_flags;
    logic [QUEUE_DEPTH-1:0][15:0] response_minsad;
    logic [1:0]                   response_write;
    logic [1:0]                   response_read;
    logic [2:0]                   response_count;
    logic                         response_pop;

    // DISPATCH

    typedef enum logic [2:0] {
        DISPATCH_IDLE,
        DISPATCH_READ,
        DISPATCH_GRANT,
        DISPATCH_DATA,
        DISPATCH_SUM,
        DISPATCH_CHECK,
        DISPATCH_SEND
    } dispatch_t;

    dispatch_t         dispatch_state;
    logic [6:0]        point_x;
    logic [5:0]        point_y;
    logic [7:0]        point_pdx;
    logic [7:0]        point_pdy;
    logic signed [8:0] centre_x;
    logic signed [8:0] centre_y;
    logic              kernel_inside;
    logic              window_inside;
    logic              point_done;
    logic              dispatch_last;

    assign window_inside = kernel_inside && centre_x >= 9'sd19 && centre_x <= 9'sd110 && centre_y >= 9'sd18 && centre_y <= 9'sd46;
    assign dispatch_last = {1'b0, dispatch_index} == tile_points[dispatch_half] - 9'd1;
    assign point_done = (dispatch_state == DISPATCH_CHECK && !window_inside) || (dispatch_state == DISPATCH_SEND && cmd_ready);
    assign queue_push = dispatch_state == DISPATCH_CHECK;

    always_ff @(posedge clk) begin
        if (rst) begin
            dispatch_state <= DISPATCH_IDLE;
            dispatch_half <= 1'b0;
            dispatch_index <= '0;
            read_request <= 1'b0;
            tile_taken <= 1'b0;
            cmd_valid <= 1'b0;
        end else begin
            tile_taken <= 1'b0;

            case (dispatch_state)
                DISPATCH_IDLE: begin
                    if (tile_ready[dispatch_half]) begin
                        tile_taken <= 1'b1;
                        dispatch_index <= '0;
                        dispatch_state <= DISPATCH_READ;
                    end
                end

                DISPATCH_READ: begin
                    if (queue_count != 3'(QUEUE_DEPTH)) begin
                        read_request <= 1'b1;
                        dispatch_state <= DISPATCH_GRANT;
                    end
                end

                DISPATCH_GRANT: begin
                    if (read_granted) begin
                        read_request <= 1'b0;
                        dispatch_state <= DISPATCH_DATA;
                    end
                end

                DISPATCH_DATA: begin
                    dispatch_state <= DISPATCH_SUM;
                end

                DISPATCH_SUM: begin
                    dispatch_state <= DISPATCH_CHECK;
                end

                DISPATCH_CHECK: begin
                    if (window_inside) begin
                        cmd_valid <= 1'b1;
                        dispatch_state <= DISPATCH_SEND;
                    end
                end

                default: begin
                    if (cmd_ready) begin
                        cmd_valid <= 1'b0;
                    end
                end
            endcase

            if (point_done && dispatch_last) begin
                dispatch_half <= !dispatch_half;
                dispatch_state <= DISPATCH_IDLE;
            end else if (point_done) begin
                dispatch_index <= dispatch_index + 8'd1;
                dispatch_state <= DISPATCH_READ;
            end
        end
    end

    assign tile_taken_half = dispatch_half;

    // Range check
    always_ff @(posedge clk) begin
        if (dispatch_state == DISPATCH_DATA) begin
            point_x <= seq_pt_rdata[6:0];
            point_y <= seq_pt_rdata[13:8];
            point_pdx <= seq_pt_rdata[23:16];
            point_pdy <= seq_pt_rdata[31:24];
        end
        if (dispatch_state == DISPATCH_SUM) begin
            centre_x <= $signed({2'b00, point_x}) + $signed({point_pdx[7], point_pdx});
            centre_y <= $signed({3'b000, point_y}) + $signed({point_pdy[7], point_pdy});
            kernel_inside <= point_x >= 7'd8 && point_x <= 7'd120 && point_y >= 6'd24 && point_y <= 6'd40;
        end
        if (dispatch_state == DISPATCH_CHECK) begin
            cmd_half <= dispatch_half;
            cmd_cx <= centre_x[6:0];
            cmd_cy <= centre_y[5:0];
            cmd_kx <= point_x;
            cmd_ky <= point_y;
        end
    end

    // QUEUE STORAGE

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_x[queue_write] <= point_x;
            queue_y[queue_write] <= point_y;
            queue_pdx[queue_write] <= point_pdx;
            queue_pdy[queue_write] <= point_pdy;
            queue_outside[queue_write] <= !window_inside;
        end
        if (rsp_valid) begin
            response_dx[response_write] <= rsp_dx;
            response_dy[response_write] <= rsp_dy;
            response_fracx[response_write] <= rsp_fracx;
            response_fracy[response_write] <= rsp_fracy;
            response_flags[response_write] <= {rsp_edge_y, rsp_edge_x, rsp_no_texture};
            response_minsad[response_write] <= rsp_minsad;
        end
    end

    // The response FIFO cannot overflow, because every search in flight also holds a queue entry.
    always_ff @(posedge clk) begin
        if (rst) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
            response_write <= '0;
            response_read <= '0;
            response_count <= '0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);

            if (rsp_valid) begin
                response_write <= response_write + 2'd1;
            end
            if (response_pop) begin
                response_read <= response_read + 2'd1;
            end
            response_count <= response_count + 3'(rsp_valid) - 3'(response_pop);
        end
    end

    // FINISH

    typedef enum logic [3:0] {
        FINISH_IDLE,
        FINISH_RAW,
        FINISH_NEIGHBOURS,
        FINISH_REGULARIZE,
        FINISH_SEGMENT,
        FINISH_STRAIN,
        FINISH_RECORD,
        FINISH_WRITE,
        FINISH_SHIFT
    } finish_t;

    finish_t            finish_state;
    logic [7:0]         pop_index;
    logic               draining;
    logic               head_ready;
    logic               head_last;

    // Point just taken from the queue
    logic [6:0]         head_x;
    logic [5:0]         head_y;
    logic [7:0]         head_pdx;
    logic [7:0]         head_pdy;
    logic               head_outside;
    logic [4:0]         head_dx;
    logic [4:0]         head_dy;
    logic [4:0]         head_fracx;
    logic [4:0]         head_fracy;
    logic [2:0]         head_flags;
    logic [15:0]        head_minsad;
    logic signed [12:0] head_raw_x;
    logic signed [12:0] head_raw_y;
    logic               head_poor;

    // Three-point window, slot 0 oldest
    logic [2:0]         slot_valid;
    logic [2:0][6:0]    slot_x;
    logic [2:0][5:0]    slot_y;
    logic [2:0][12:0]   slot_raw_x;
    logic [2:0][12:0]   slot_raw_y;
    logic [2:0][12:0]   slot_reg_x;
    logic [2:0][12:0]   slot_reg_y;
    logic [2:0][4:0]    slot_flags;    // poor match, edge y, edge x, no texture, out of band
    logic               previous_excluded;
    logic               next_excluded;

    // Regularization and segment
    logic signed [12:0] previous_x;
    logic signed [12:0] previous_y;
    logic signed [12:0] next_x;
    logic signed [12:0] next_y;
    logic signed [14:0] sum_x;
    logic signed [14:0] sum_y;
    logic signed [14:0] segment_ux;
    logic signed [14:0] segment_uy;
    logic signed [14:0] segment_vx;
    logic signed [14:0] segment_vy;
    logic               strain_start;
    logic               strain_done;
    logic [15:0]        strain_value;
    logic               strain_no_segment;
    logic               strain_saturated;

    assign head_ready = queue_count != '0 && (queue_outside[queue_read] || response_count != '0);
    assign head_last = {1'b0, pop_index} == tile_points[finish_half] - 9'd1;
    assign queue_pop = finish_state == FINISH_IDLE && head_ready;
    assign response_pop = queue_pop && !queue_outside[queue_read];

    // The head registers follow the queue while the finisher is idle, which keeps the pop decision off their enables.
    always_ff @(posedge clk) begin
        if (finish_state == FINISH_IDLE) begin
            head_x <= queue_x[queue_read];
            head_y <= queue_y[queue_read];
            head_pdx <= queue_pdx[queue_read];
            head_pdy <= queue_pdy[queue_read];
            head_outside <= queue_outside[queue_read];
            head_dx <= response_dx[response_read];
            head_dy <= response_dy[response_read];
            head_fracx <= response_fracx[response_read];
            head_fracy <= response_fracy[response_read];
            head_flags <= response_flags[response_read];
            head_minsad <= response_minsad[response_read];
        end
    end

    // An out-of-band point keeps its prediction and has no search flags.
    always_comb begin
        if (head_outside) begin
            head_raw_x = {head_pdx[7], head_pdx, 4'd0};
            head_raw_y = {head_pdy[7], head_pdy, 4'd0};
            head_poor = 1'b0;
        end else begin
            head_raw_x = {$signed({head_pdx[7], head_pdx}) + $signed({{4{head_dx[4]}}, head_dx}), 4'd0} + 13'($signed(head_fracx));
            head_raw_y = {$signed({head_pdy[7], head_pdy}) + $signed({{4{head_dy[4]}}, head_dy}), 4'd0} + 13'($signed(head_fracy));
            head_poor = head_minsad > tile_match_limit[finish_half];
        end
    end

    // Excluded: out of band, no texture or poor match
    assign previous_excluded = slot_flags[0][0] || slot_flags[0][1] || slot_flags[0][4];
    assign next_excluded = slot_flags[2][0] || slot_flags[2][1] || slot_flags[2][4];

    // Neighbours of the middle slot; an end point or an excluded neighbour is replaced by the point itself
    always_ff @(posedge clk) begin
        if (finish_state == FINISH_NEIGHBOURS) begin
            if (slot_valid[0] && !previous_excluded) begin
                previous_x <= slot_raw_x[0];
                previous_y <= slot_raw_y[0];
            end else begin
                previous_x <= slot_raw_x[1];
                previous_y <= slot_raw_y[1];
            end
            if (slot_valid[2] && !next_excluded) begin
                next_x <= slot_raw_x[2];
                next_y <= slot_raw_y[2];
            end else begin
                next_x <= slot_raw_x[1];
                next_y <= slot_raw_y[1];
            end
        end
    end

    assign sum_x = 15'(previous_x) + {slot_raw_x[1][12], slot_raw_x[1], 1'b0} + 15'(next_x) + 15'sd2;
    assign sum_y = 15'(previous_y) + {slot_raw_y[1][12], slot_raw_y[1], 1'b0} + 15'(next_y) + 15'sd2;

    always_ff @(posedge clk) begin
        if (rst) begin
            finish_state <= FINISH_IDLE;
            finish_half <= 1'b0;
            pop_index <= '0;
            record_index <= '0;
            draining <= 1'b0;
            slot_valid <= '0;
            write_request <= 1'b0;
            band_release <= 1'b0;
            strain_start <= 1'b0;
            result_count <= '0;
        end else begin
            band_release <= 1'b0;
            strain_start <= 1'b0;

            case (finish_state)
                FINISH_IDLE: begin
                    if (head_ready) begin
                        finish_state <= FINISH_RAW;
                    end
                end

                FINISH_RAW: begin
                    slot_valid <= {1'b1, slot_valid[2:1]};
                    pop_index <= pop_index + 8'd1;
                    if (head_last) begin
                        draining <= 1'b1;
                        band_release <= 1'b1;
                    end
                    finish_state <= FINISH_NEIGHBOURS;
                end

                FINISH_NEIGHBOURS: begin
                    finish_state <= FINISH_REGULARIZE;
                end

                FINISH_REGULARIZE: begin
                    finish_state <= FINISH_SEGMENT;
                end

                FINISH_SEGMENT: begin
                    if (slot_valid[0] && slot_valid[1]) begin
                        strain_start <= 1'b1;
                        finish_state <= FINISH_STRAIN;
                    end else if (slot_valid[0]) begin
                        finish_state <= FINISH_RECORD;
                    end else begin
                        finish_state <= FINISH_SHIFT;
                    end
                end

                FINISH_STRAIN: begin
                    if (strain_done) begin
                        finish_state <= FINISH_RECORD;
                    end
                end

                FINISH_RECORD: begin
                    write_request <= 1'b1;
                    finish_state <= FINISH_WRITE;
                end

                FINISH_WRITE: begin
                    if (write_granted) begin
                        write_request <= 1'b0;
                        record_index <= record_index + 8'd1;
                        result_count[finish_half] <= result_count[finish_half] + 9'd1;
                        finish_state <= FINISH_SHIFT;
                    end
                end

                default: begin
                    if (!draining) begin
                        finish_state <= FINISH_IDLE;
                    end else if (slot_valid[2:1] != '0) begin
                        slot_valid <= {1'b0, slot_valid[2:1]};
                        finish_state <= FINISH_NEIGHBOURS;
                    end else begin
                        slot_valid <= '0;
                        draining <= 1'b0;
                        pop_index <= '0;
                        record_index <= '0;
                        finish_half <= !finish_half;
                        finish_state <= FINISH_IDLE;
                    end
                end
            endcase

            // The streamer only releases a half after its last record, so a clear never meets a count.
            if (table_release) begin
                result_count[table_release_half] <= '0;
            end
        end
    end

    assign band_release_half = finish_half;

    // Window data
    always_ff @(posedge clk) begin
        if (finish_state == FINISH_RAW) begin
            slot_x <= {head_x, slot_x[2:1]};
            slot_y <= {head_y, slot_y[2:1]};
            slot_raw_x <= {head_raw_x, slot_raw_x[2:1]};
            slot_raw_y <= {head_raw_y, slot_raw_y[2:1]};
            slot_reg_x <= {13'd0, slot_reg_x[2:1]};
            slot_reg_y <= {13'd0, slot_reg_y[2:1]};
            slot_flags <= {{head_poor, head_flags & {3{!head_outside}}, head_outside}, slot_flags[2:1]};
        end
        if (finish_state == FINISH_SHIFT && draining) begin
            slot_x <= {7'd0, slot_x[2:1]};
            slot_y <= {6'd0, slot_y[2:1]};
            slot_raw_x <= {13'd0, slot_raw_x[2:1]};
            slot_raw_y <= {13'd0, slot_raw_y[2:1]};
            slot_reg_x <= {13'd0, slot_reg_x[2:1]};
            slot_reg_y <= {13'd0, slot_reg_y[2:1]};
            slot_flags <= {5'd0, slot_flags[2:1]};
        end
        if (finish_state == FINISH_REGULARIZE) begin
            if (tile_regularize[finish_half]) begin
                slot_reg_x[1] <= 13'(sum_x >>> 2);
                slot_reg_y[1] <= 13'(sum_y >>> 2);
            end else begin
                slot_reg_x[1] <= slot_raw_x[1];
                slot_reg_y[1] <= slot_raw_y[1];
            end
        end
        if (finish_state == FINISH_SEGMENT) begin
            segment_ux <= 15'({slot_x[1], 4'd0}) - 15'({slot_x[0], 4'd0});
            segment_uy <= 15'({slot_y[1], 4'd0}) - 15'({slot_y[0], 4'd0});
            segment_vx <= 15'({slot_x[1], 4'd0}) - 15'({slot_x[0], 4'd0}) + 15'($signed(slot_reg_x[1])) - 15'($signed(slot_reg_x[0]));
            segment_vy <= 15'({slot_y[1], 4'd0}) - 15'({slot_y[0], 4'd0}) + 15'($signed(slot_reg_y[1])) - 15'($signed(slot_reg_y[0]));
        end
    end

    // Record of the oldest slot
    always_ff @(posedge clk) begin
        if (finish_state == FINISH_RECORD) begin
            record_data[15:0] <= 16'($signed(slot_reg_x[0]));
            record_data[31:16] <= 16'($signed(slot_reg_y[0]));
            record_data[47:32] <= slot_valid[1] ? strain_value : 16'd0;
            record_data[55:48] <= record_index;
            record_data[60:56] <= slot_flags[0];
            record_data[61] <= !slot_valid[1] || strain_no_segment;
            record_data[62] <= slot_valid[1] && strain_saturated;
            record_data[63] <= 1'b0;
        end
    end

    // STRAIN

    ste_strain u_strain (
        .clk        (clk),
        .rst        (rst),
        .start      (strain_start),
        .ux         (segment_ux),
        .uy         (segment_uy),
        .vx         (segment_vx),
        .vy         (segment_vy),
        .done       (strain_done),
        .strain     (strain_value),
        .no_segment (strain_no_segment),
        .saturated  (strain_saturated)
    );

endmodule
