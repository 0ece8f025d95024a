// Tile stream sink that fills the idle half of every memory pair.
module ste_loader (
    input  logic             clk,
    input  logic             rst,

    // tile stream
    input  logic [63:0]      tile_tdata,
    input  logic             tile_tvalid,
    output logic             tile_tready,
    input  logic             tile_tlast,

    // configuration
    input  logic             cfg_valid,
    input  logic             cfg_enable,
    input  logic             cfg_regularize,
    input  logic [15:0]      cfg_match_limit,

    // memory writes
    output logic [3:0]       ld_sb_we,      // one identical copy for each search bank pair
    output logic [3:0]       ld_sb_half,    // one identical copy for each search bank pair
    output logic [1:0]       ld_sb_bank,
    output logic [7:0]       ld_sb_addr,
    output logic [63:0]      ld_sb_data,
    output logic             ld_kb_we,
    output logic             ld_kb_half,
    output logic             ld_kb_bank,
    output logic [7:0]       ld_kb_addr,
    output logic [63:0]      ld_kb_data,
    output logic             ld_pt_we,
    output logic             ld_pt_half,
    output logic [7:0]       ld_pt_addr,
    output logic [63:0]      ld_pt_data,

    // tile hand-over
    output logic [1:0]       tile_ready,
    output logic [1:0][8:0]  tile_points,
    output logic [1:0]       tile_regularize,
    output logic [1:0][15:0] tile_match_limit,
    input  logic             tile_taken,
    input  logic             tile_taken_half,
    input  logic             band_release,
    input  logic             band_release_half,
    input  logic             table_release,
    input  logic             table_release_half,

    // status
    output logic             loader_busy,
    output logic [15:0]      stat_tiles_done,
    output logic [15:0]      stat_tiles_dropped,
    output logic             stat_err_early,
    output logic             stat_err_missing,
    output logic             stat_err_count
);

    typedef enum logic [2:0] {
        PHASE_HEADER,
        PHASE_SEARCH,
        PHASE_KERNEL,
        PHASE_RECORD,
        PHASE_DISCARD
    } phase_t;

    phase_t      phase;
    phase_t      phase_next;
    logic [9:0]  count;
    logic [9:0]  count_next;
    logic        load_half;
    logic [1:0]  band_busy;
    logic [1:0]  table_busy;
    logic [8:0]  header_points;
    logic        header_regularize;
    logic [15:0] header_match_limit;
    logic        accept;
    logic        bad_count;
    logic        last_record;
    logic        early;
    logic        missing;
    logic        count_error;
    logic        handover;
    logic        handover_done;
    logic        ready_next;
    logic        hold_ready;
    logic        body_ready;
    logic        band_free;
    logic        table_free;
    logic        kernel_end;
    logic        write_half;
    logic [1:0]  write_bank;
    logic [7:0]  write_address;
    logic [63:0] write_data;
    logic        tile_tready_q;

    // The port drops with the reset itself, so that no beat is taken on the edge that clears the loader.
    assign tile_tready = tile_tready_q && !rst;
    assign accept = tile_tvalid && tile_tready_q;
    assign bad_count = tile_tdata[8:0] == 9'd0 || (tile_tdata[8] && tile_tdata[7:0] != 8'd0);
    assign last_record = {1'b0, count[7:0]} == header_points - 9'd1;

    // STREAM PARSER

    always_comb begin
        phase_next = phase;
        count_next = count;
        early = 1'b0;
        missing = 1'b0;
        count_error = 1'b0;
        handover = 1'b0;

        if (accept) begin
            count_next = count + 10'd1;
            case (phase)
                PHASE_HEADER: begin
                    count_next = '0;
                    if (tile_tlast) begin
                        early = 1'b1;
                    end else if (bad_count) begin
                        count_error = 1'b1;
                        phase_next = PHASE_DISCARD;
                    end else begin
                        phase_next = PHASE_SEARCH;
                    end
                end

                PHASE_SEARCH: begin
                    if (tile_tlast) begin
                        early = 1'b1;
                        phase_next = PHASE_HEADER;
                    end else if (count == 10'd1023) begin
                        count_next = '0;
                        phase_next = PHASE_KERNEL;
                    end
                end

                PHASE_KERNEL: begin
                    if (tile_tlast) begin
                        early = 1'b1;
                        phase_next = PHASE_HEADER;
                    end else if (count == 10'd511) begin
                        count_next = '0;
                        phase_next = PHASE_RECORD;
                    end
                end

                PHASE_RECORD: begin
                    if (last_record && tile_tlast) begin
                        handover = 1'b1;
                        phase_next = PHASE_HEADER;
                    end else if (last_record) begin
                        missing = 1'b1;
                        phase_next = PHASE_DISCARD;
                    end else if (tile_tlast) begin
                        early = 1'b1;
                        phase_next = PHASE_HEADER;
                    end
                end

                default: begin
                    count_next = '0;
                    if (tile_tlast) begin
                        phase_next = PHASE_HEADER;
                    end
                end
            endcase

            if (phase_next == PHASE_HEADER) begin
                count_next = '0;
            end
        end
    end

    // tile_tready comes from a flop, so the rule for the next beat is decided one cycle ahead.
    // The beat on the port only steers the last muxes, to keep the input path short.
    assign band_free = !band_busy[load_half];
    assign table_free = !table_busy[load_half];
    assign kernel_end = phase == PHASE_KERNEL && count == 10'd511;

    always_comb begin
        if (phase == PHASE_HEADER) begin
            hold_ready = cfg_enable;
        end else if (phase == PHASE_SEARCH && count == '0) begin
            hold_ready = band_free;
        end else if (phase == PHASE_RECORD && count == '0) begin
            hold_ready = table_free;
        end else begin
            hold_ready = 1'b1;
        end

        if (phase == PHASE_HEADER) begin
            body_ready = bad_count || band_free;
        end else if (kernel_end) begin
            body_ready = table_free;
        end else begin
            body_ready = 1'b1;
        end

        if (!cfg_valid) begin
            ready_next = 1'b0;
        end else if (!accept) begin
            ready_next = hold_ready;
        end else if (tile_tlast) begin
            ready_next = cfg_enable;
        end else begin
            ready_next = body_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= PHASE_HEADER;
            count <= '0;
            tile_tready_q <= 1'b0;
        end else begin
            phase <= phase_next;
            count <= count_next;
            tile_tready_q <= ready_next;
        end
    end

    // Header fields, loaded while the port waits for a header
    always_ff @(posedge clk) begin
        if (tile_tready_q && phase == PHASE_HEADER) begin
            header_points <= tile_tdata[8:0];
            header_regularize <= cfg_regularize;
            header_match_limit <= cfg_match_limit;
        end
    end

    // WRITE REGISTERS

    always_ff @(posedge clk) begin
        if (rst) begin
            ld_kb_we <= 1'b0;
            ld_pt_we <= 1'b0;
        end else begin
            ld_kb_we <= accept && phase == PHASE_KERNEL;
            ld_pt_we <= accept && phase == PHASE_RECORD;
        end
    end

    // The search banks spread over the whole search row, and each write enable and half select steers the
    // address multiplexers of its pair. Each bank pair therefore gets its own copy of both, placed beside it.
    // The copies carry keep, or synthesis merges them back into one flop.
    for (genvar pair = 0; pair < 4; pair++) begin : g_search_write
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                ld_sb_we[pair] <= 1'b0;
            end else begin
                ld_sb_we[pair] <= accept && phase == PHASE_SEARCH;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (tile_tready_q) begin
                ld_sb_half[pair] <= load_half;
            end
        end
    end

    // The write registers follow the port whenever the tile_tready flop is high, which keeps tile_tvalid off their enables.
    always_ff @(posedge clk) begin
        if (tile_tready_q) begin
            write_data <= tile_tdata;
            write_half <= load_half;
            write_bank <= count[1:0];
            if (phase == PHASE_SEARCH) begin
                write_address <= count[9:2];
            end else if (phase == PHASE_KERNEL) begin
                write_address <= count[8:1];
            end else begin
                write_address <= count[7:0];
            end
        end
    end

    assign ld_sb_bank = write_bank;
    assign ld_sb_addr = write_address;
    assign ld_sb_data = write_data;
    assign ld_kb_half = write_half;
    assign ld_kb_bank = write_bank[0];
    assign ld_kb_addr = write_address;
    assign ld_kb_data = write_data;
    assign ld_pt_half = write_half;
    assign ld_pt_addr = write_address;
    assign ld_pt_data = write_data;

    // HALF OWNERSHIP

    // A release never meets a hand-over of the same half, because the loader waits for the release first.
    always_ff @(posedge clk) begin
        if (rst) begin
            load_half <= 1'b0;
            tile_ready <= '0;
            band_busy <= '0;
            table_busy <= '0;
        end else begin
            if (tile_taken) begin
                tile_ready[tile_taken_half] <= 1'b0;
            end
            if (band_release) begin
                band_busy[band_release_half] <= 1'b0;
            end
            if (table_release) begin
                table_busy[table_release_half] <= 1'b0;
            end
            if (handover) begin
                tile_ready[load_half] <= 1'b1;
                band_busy[load_half] <= 1'b1;
                table_busy[load_half] <= 1'b1;
                load_half <= !load_half;
            end
        end
    end

    // Tile fields follow one cycle after the hand-over, long before any unit reads them.
    always_ff @(posedge clk) begin
        if (rst) begin
            handover_done <= 1'b0;
        end else begin
            handover_done <= handover;
        end
    end

    always_ff @(posedge clk) begin
        if (handover_done) begin
            tile_points[write_half] <= header_points;
            tile_regularize[write_half] <= header_regularize;
            tile_match_limit[write_half] <= header_match_limit;
        end
    end

    // STATUS

    always_ff @(posedge clk) begin
        if (rst) begin
            stat_err_early <= 1'b0;
            stat_err_missing <= 1'b0;
            stat_err_count <= 1'b0;
            stat_tiles_done <= '0;
            stat_tiles_dropped <= '0;
        end else begin
            stat_err_early <= early;
            stat_err_missing <= missing;
            stat_err_count <= count_error;
            if (table_release) begin
                stat_tiles_done <= stat_tiles_done + 16'd1;
            end
            if (stat_err_early || stat_err_missing || stat_err_count) begin
                stat_tiles_dropped <= stat_tiles_dropped + 16'd1;
            end
        end
    end

    assign loader_busy = phase != PHASE_HEADER || band_busy != '0 || table_busy != '0;

endmodule
