// Result stream source that sends finished records in point order.
module ste_streamer (
    input  logic            clk,
    input  logic            rst,

    // finished records
    input  logic [1:0][8:0] result_count,
    input  logic [1:0][8:0] tile_points,
    output logic            table_release,
    output logic            table_release_half,

    // point table
    output logic            str_pt_req,
    output logic            str_pt_half,
    output logic [7:0]      str_pt_addr,
    input  logic            str_pt_grant,
    input  logic [63:0]     str_pt_rdata,

    // result stream
    output logic [63:0]     res_tdata,
    output logic            res_tvalid,
    input  logic            res_tready,
    output logic            res_tlast
);

    logic       stream_half;
    logic [8:0] next_index;
    logic       read_pending;
    logic       read_last;
    logic       read_start;
    logic       beat_taken;
    logic       res_tvalid_q;

    // The port drops with the reset itself, so that no beat leaves on the edge that clears the streamer.
    assign res_tvalid = res_tvalid_q && !rst;
    assign read_start = !str_pt_req && !read_pending && !res_tvalid_q && next_index < result_count[stream_half];
    assign beat_taken = res_tvalid_q && res_tready;
    assign str_pt_half = stream_half;
    assign str_pt_addr = next_index[7:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            stream_half <= 1'b0;
            next_index <= '0;
            str_pt_req <= 1'b0;
            read_pending <= 1'b0;
            read_last <= 1'b0;
            res_tvalid_q <= 1'b0;
            res_tlast <= 1'b0;
            table_release <= 1'b0;
            table_release_half <= 1'b0;
        end else begin
            table_release <= 1'b0;

            // Table read
            if (read_start) begin
                str_pt_req <= 1'b1;
            end
            if (str_pt_grant) begin
                str_pt_req <= 1'b0;
                read_pending <= 1'b1;
                read_last <= next_index == tile_points[stream_half] - 9'd1;
                next_index <= next_index + 9'd1;
            end

            // Output register
            if (read_pending) begin
                read_pending <= 1'b0;
                res_tvalid_q <= 1'b1;
                res_tlast <= read_last;
            end
            if (beat_taken) begin
                res_tvalid_q <= 1'b0;
                res_tlast <= 1'b0;
            end

            // End of tile
            if (beat_taken && res_tlast) begin
                table_release <= 1'b1;
                table_release_half <= stream_half;
                stream_half <= !stream_half;
                next_index <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            res_tdata <= str_pt_rdata;
        end
    end

endmodule
