// Minimum selector with a pipelined lane tree, the running minimum and the fine SAD grid.
module ste_minsel #(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,
    input  logic [LANES-1:0][15:0] sad,

    // candidate row group finished in the accumulators
    input  logic                   group_done,
    input  logic                   group_fine,
    input  logic                   group_subpass,
    input  logic [4:0]             group_dy,
    input  logic                   group_pass_first,
    input  logic                   group_pass_last,

    output logic [15:0]            min_sad,
    output logic [4:0]             min_dx,
    output logic [4:0]             min_dy,
    output logic                   coarse_done,
    output logic                   fine_done,
    output logic [4:0][6:0][15:0]  grid
);

    // LANE CANDIDATES

    // Offset of a lane from the coarse centre, or from the coarse minimum in the fine pass
    function automatic logic [4:0] lane_offset(int index, logic fine, logic subpass);
        if (fine) begin
            return 5'(index - LANES + 4);
        end
        if (subpass) begin
            return 5'(index);
        end
        return 5'(index - 8);
    endfunction

    // Within one row group the tie order (distance, dy, dx) reduces to a fixed
    // rank per offset: 0, -1, +1, -2, +2 and so on.
    logic [15:0]       entry_excluded;
    logic [15:0][15:0] entry_sad;
    logic [15:0][3:0]  entry_rank;
    logic [15:0][4:0]  entry_dx;
    logic [15:0][3:0]  entry_magnitude;

    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
        if (entry < LANES) begin : g_lane
            logic [4:0] offset;
            logic [3:0] magnitude;

            assign offset = lane_offset(entry, group_fine, group_subpass);
            assign magnitude = offset[4] ? 4'(-offset) : offset[3:0];

            // Below 16 lanes, lanes 8 and up are first clocked in a fine pass.
            // Their SAD is forced high while excluded, so that a value never
            // written since power-up does not make the compare unknown.
            if (LANES < 16 && entry >= 8) begin : g_idle
                assign entry_sad[entry] = sad[entry] | {16{entry_excluded[entry]}};
            end else begin : g_busy
                assign entry_sad[entry] = sad[entry];
            end

            assign entry_dx[entry] = offset;
            assign entry_magnitude[entry] = magnitude;
            assign entry_rank[entry] = offset[4] ? {magnitude[2:0], 1'b0} - 4'd1 : {offset[2:0], 1'b0};
            assign entry_excluded[entry] = group_fine ? ($signed(offset) < -5'sd2 || $signed(offset) > 5'sd2) : !(LANES == 16 || entry < 8);
        end else begin : g_pad
            assign entry_sad[entry] = 16'hffff;
            assign entry_dx[entry] = 5'd0;
            assign entry_magnitude[entry] = 4'd0;
            assign entry_rank[entry] = 4'hf;
            assign entry_excluded[entry] = 1'b1;
        end
    end

    // Index of the smallest of four keys, the lower index winning a tie
    function automatic logic [1:0] pick(logic [3:0][20:0] key);
        logic below_10;
        logic below_20;
        logic below_30;
        logic below_21;
        logic below_31;
        logic below_32;

        below_10 = key[1] < key[0];
        below_20 = key[2] < key[0];
        below_30 = key[3] < key[0];
        below_21 = key[2] < key[1];
        below_31 = key[3] < key[1];
        below_32 = key[3] < key[2];
        if (!below_10 && !below_20 && !below_30) begin
            return 2'd0;
        end
        if (!below_21 && !below_31) begin
            return 2'd1;
        end
        if (!below_32) begin
            return 2'd2;
        end
        return 2'd3;
    endfunction

    // TREE STAGE, FOUR LANES EACH

    logic [3:0][1:0]  quad_pick;
    logic [3:0]       quad_excluded;
    logic [3:0][15:0] quad_sad;
    logic [3:0][3:0]  quad_rank;
    logic [3:0][4:0]  quad_dx;
    logic [3:0][3:0]  quad_magnitude;
    logic             quad_clk;

    logic [15:0][20:0] entry_key;

    for (genvar entry = 0; entry < 16; entry++) begin : g_key
        assign entry_key[entry] = {entry_excluded[entry], entry_sad[entry], entry_rank[entry]};
    end

    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
        assign quad_pick[quad] = pick(entry_key[4*quad+3:4*quad]);
    end

    ste_clock_gate u_quad_gate (
        .clk         (clk),
        .enable      (group_done),
        .test_enable (scan_en),
        .gated_clk   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
        for (int quad = 0; quad < 4; quad++) begin
            quad_excluded[quad] <= entry_excluded[4*quad+32'(quad_pick[quad])];
            quad_sad[quad] <= entry_sad[4*quad+32'(quad_pick[quad])];
            quad_rank[quad] <= entry_rank[4*quad+32'(quad_pick[quad])];
            quad_dx[quad] <= entry_dx[4*quad+32'(quad_pick[quad])];
            quad_magnitude[quad] <= entry_magnitude[4*quad+32'(quad_pick[quad])];
        end
    end

    logic       tree_valid;
    logic       tree_fine;
    logic [4:0] tree_dy;
    logic       tree_pass_first;
    logic       tree_pass_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= group_done;
        end
    end

    always_ff @(posedge clk) begin
        tree_fine <= group_fine;
        tree_dy <= group_dy;
        tree_pass_first <= group_pass_first;
        tree_pass_last <= group_pass_last;
    end

    // TREE STAGE, GROUP WINNER

    logic [3:0][20:0] quad_key;
    logic [1:0]       group_pick;
    logic [3:0]       dy_magnitude;
    logic [3:0][4:0]  quad_distance;

    assign dy_magnitude = tree_dy[4] ? 4'(-tree_dy) : tree_dy[3:0];

    for (genvar quad = 0; quad < 4; quad++) begin : g_winner
        assign quad_key[quad] = {quad_excluded[quad], quad_sad[quad], quad_rank[quad]};
        assign quad_distance[quad] = {1'b0, quad_magnitude[quad]} + {1'b0, dy_magnitude};
    end

    assign group_pick = pick(quad_key);

    logic        best_valid;
    logic        best_fine;
    logic        best_pass_first;
    logic        best_pass_last;
    logic [15:0] best_sad;
    logic [4:0]  best_distance;
    logic [4:0]  best_dy;
    logic [4:0]  best_dx;
    logic        best_clk;

    ste_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (tree_valid),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk) begin
        best_sad <= quad_sad[group_pick];
        best_distance <= quad_distance[group_pick];
        best_dy <= tree_dy;
        best_dx <= quad_dx[group_pick];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            best_valid <= 1'b0;
        end else begin
            best_valid <= tree_valid;
        end
    end

    always_ff @(posedge clk) begin
        best_fine <= tree_fine;
        best_pass_first <= tree_pass_first;
        best_pass_last <= tree_pass_last;
    end

    // RUNNING MINIMUM

    // Key order is SAD, distance, dy, dx. Offsets compare as offset binary.
    logic [15:0] loop_sad;
    logic [4:0]  loop_distance;
    logic [4:0]  loop_dy;
    logic [4:0]  loop_dx;
    logic [30:0] best_key;
    logic [30:0] loop_key;
    logic        take;

    assign best_key = {best_sad, best_distance, ~best_dy[4], best_dy[3:0], ~best_dx[4], best_dx[3:0]};
    assign loop_key = {loop_sad, loop_distance, ~loop_dy[4], loop_dy[3:0], ~loop_dx[4], loop_dx[3:0]};
    assign take = best_pass_first || best_key < loop_key;

    // The loop registers drive only the compare. The outputs are copies
    // loaded with them, so that the long wires to the fetcher and the fit
    // stay out of the loop. Both carry keep, or synthesis merges them.
    (* keep *)
    always_ff @(posedge clk) begin
        if (best_valid && take) begin
            loop_sad <= best_sad;
            loop_distance <= best_distance;
            loop_dy <= best_dy;
            loop_dx <= best_dx;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (best_valid && take) begin
            min_sad <= best_sad;
            min_dy <= best_dy;
            min_dx <= best_dx;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            coarse_done <= 1'b0;
            fine_done <= 1'b0;
        end else begin
            coarse_done <= best_valid && best_pass_last && !best_fine;
            fine_done <= best_valid && best_pass_last && best_fine;
        end
    end

    // FINE GRID

    for (genvar grid_row = 0; grid_row < 5; grid_row++) begin : g_grid
        logic             grid_clk;
        logic [6:0][15:0] grid_sad;

        ste_clock_gate u_grid_gate (
            .clk         (clk),
            .enable      (group_done && group_fine && group_dy == 5'(grid_row - 2)),
            .test_enable (scan_en),
            .gated_clk   (grid_clk)
        );

        always_ff @(posedge grid_clk) begin
            grid_sad <= sad[LANES-1:LANES-7];
        end

        assign grid[grid_row] = grid_sad;
    end

endmodule
