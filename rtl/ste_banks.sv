// Search, kernel and point-table SRAMs with their port sharing and half select.
module ste_banks (
    input  logic             clk,

    // loader writes
    input  logic [3:0]       ld_sb_we,      // one copy for each bank pair
    input  logic [3:0]       ld_sb_half,    // one copy for each bank pair
    input  logic [1:0]       ld_sb_bank,
    input  logic [7:0]       ld_sb_addr,
    input  logic [63:0]      ld_sb_data,
    input  logic             ld_kb_we,
    input  logic             ld_kb_half,
    input  logic             ld_kb_bank,
    input  logic [7:0]       ld_kb_addr,
    input  logic [63:0]      ld_kb_data,
    input  logic             ld_pt_we,
    input  logic             ld_pt_half,
    input  logic [7:0]       ld_pt_addr,
    input  logic [63:0]      ld_pt_data,

    // search engine reads
    input  logic             sb_re,
    input  logic             sb_half,
    input  logic [3:0][7:0]  sb_addr,
    output logic [3:0][63:0] sb_rdata,
    input  logic             kb_re,
    input  logic             kb_half,
    input  logic [1:0][7:0]  kb_addr,
    output logic [1:0][63:0] kb_rdata,

    // sequencer point-table port
    input  logic             seq_pt_req,
    input  logic             seq_pt_we,
    input  logic             seq_pt_half,
    input  logic [7:0]       seq_pt_addr,
    input  logic [63:0]      seq_pt_wdata,
    output logic             seq_pt_grant,
    output logic [63:0]      seq_pt_rdata,

    // streamer point-table port
    input  logic             str_pt_req,
    input  logic             str_pt_half,
    input  logic [7:0]       str_pt_addr,
    output logic             str_pt_grant,
    output logic [63:0]      str_pt_rdata
);

    // SEARCH BANKS

    logic [1:0][3:0]       search_write;
    logic [1:0][3:0]       search_enable;
    logic [1:0][3:0][7:0]  search_address;
    logic [1:0][3:0][63:0] search_read;
    logic [3:0][3:0]       search_read_half;    // one copy per bank pair and 16-bit slice

    // The loader and the engine never share a half, so a plain select is enough here.
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            for (int bank = 0; bank < 4; bank++) begin
                search_write[half][bank] = ld_sb_we[bank] && ld_sb_half[bank] == half[0] && ld_sb_bank == bank[1:0];
                search_enable[half][bank] = search_write[half][bank] || (sb_re && sb_half == half[0]);
                search_address[half][bank] = (ld_sb_we[bank] && ld_sb_half[bank] == half[0]) ? ld_sb_addr : sb_addr[bank];
            end
        end
    end

    // Each bank pair gets four copies of the half select, one for each
    // 16-bit slice of its read data, because the pairs spread over the whole
    // search row and the select arrives with the SRAM data. One copy for all
    // 64 bits needed a chain of six buffers. The copies carry keep, or
    // synthesis merges them back into one flop.
    for (genvar bank = 0; bank < 4; bank++) begin : g_search_read
        for (genvar slice = 0; slice < 4; slice++) begin : g_slice
            (* keep *)
            always_ff @(posedge clk) begin
                if (sb_re) begin
                    search_read_half[bank][slice] <= sb_half;
                end
            end

            assign sb_rdata[bank][slice*16 +: 16] = search_read_half[bank][slice] ? search_read[1][bank][slice*16 +: 16]
                                                                                  : search_read[0][bank][slice*16 +: 16];
        end
    end

    ste_sram u_search_h0_b0 (.clk(clk), .chip_enable(search_enable[0][0]), .write_enable(search_write[0][0]), .address(search_address[0][0]), .write_data(ld_sb_data), .read_data(search_read[0][0]));
    ste_sram u_search_h0_b1 (.clk(clk), .chip_enable(search_enable[0][1]), .write_enable(search_write[0][1]), .address(search_address[0][1]), .write_data(ld_sb_data), .read_data(search_read[0][1]));
    ste_sram u_search_h0_b2 (.clk(clk), .chip_enable(search_enable[0][2]), .write_enable(search_write[0][2]), .address(search_address[0][2]), .write_data(ld_sb_data), .read_data(search_read[0][2]));
    ste_sram u_search_h0_b3 (.clk(clk), .chip_enable(search_enable[0][3]), .write_enable(search_write[0][3]), .address(search_address[0][3]), .write_data(ld_sb_data), .read_data(search_read[0][3]));
    ste_sram u_search_h1_b0 (.clk(clk), .chip_enable(search_enable[1][0]), .write_enable(search_write[1][0]), .address(search_address[1][0]), .write_data(ld_sb_data), .read_data(search_read[1][0]));
    ste_sram u_search_h1_b1 (.clk(clk), .chip_enable(search_enable[1][1]), .write_enable(search_write[1][1]), .address(search_address[1][1]), .write_data(ld_sb_data), .read_data(search_read[1][1]));
    ste_sram u_search_h1_b2 (.clk(clk), .chip_enable(search_enable[1][2]), .write_enable(search_write[1][2]), .address(search_address[1][2]), .write_data(ld_sb_data), .read_data(search_read[1][2]));
    ste_sram u_search_h1_b3 (.clk(clk), .chip_enable(search_enable[1][3]), .write_enable(search_write[1][3]), .address(search_address[1][3]), .write_data(ld_sb_data), .read_data(search_read[1][3]));

    // KERNEL BANKS

    logic [1:0][1:0]       kernel_write;
    logic [1:0][1:0]       kernel_enable;
    logic [1:0][1:0][7:0]  kernel_address;
    logic [1:0][1:0][63:0] kernel_read;
    logic [1:0][3:0]       kernel_read_half;    // one copy per bank pair and 16-bit slice

    always_comb begin
        for (int half = 0; half < 2; half++) begin
            for (int bank = 0; bank < 2; bank++) begin
                kernel_write[half][bank] = ld_kb_we && ld_kb_half == half[0] && ld_kb_bank == bank[0];
                kernel_enable[half][bank] = kernel_write[half][bank] || (kb_re && kb_half == half[0]);
                kernel_address[half][bank] = (ld_kb_we && ld_kb_half == half[0]) ? ld_kb_addr : kb_addr[bank];
            end
        end
    end

    // The kernel pairs sit in opposite corners, so each has its own copies of the half select, one for each
    // 16-bit slice as in the search banks.
    for (genvar bank = 0; bank < 2; bank++) begin : g_kernel_read
        for (genvar slice = 0; slice < 4; slice++) begin : g_slice
            (* keep *)
            always_ff @(posedge clk) begin
                if (kb_re) begin
                    kernel_read_half[bank][slice] <= kb_half;
                end
            end

            assign kb_rdata[bank][slice*16 +: 16] = kernel_read_half[bank][slice] ? kernel_read[1][bank][slice*16 +: 16]
                                                                                  : kernel_read[0][bank][slice*16 +: 16];
        end
    end

    ste_sram u_kernel_h0_b0 (.clk(clk), .chip_enable(kernel_enable[0][0]), .write_enable(kernel_write[0][0]), .address(kernel_address[0][0]), .write_data(ld_kb_data), .read_data(kernel_read[0][0]));
    ste_sram u_kernel_h0_b1 (.clk(clk), .chip_enable(kernel_enable[0][1]), .write_enable(kernel_write[0][1]), .address(kernel_address[0][1]), .write_data(ld_kb_data), .read_data(kernel_read[0][1]));
    ste_sram u_kernel_h1_b0 (.clk(clk), .chip_enable(kernel_enable[1][0]), .write_enable(kernel_write[1][0]), .address(kernel_address[1][0]), .write_data(ld_kb_data), .read_data(kernel_read[1][0]));
    ste_sram u_kernel_h1_b1 (.clk(clk), .chip_enable(kernel_enable[1][1]), .write_enable(kernel_write[1][1]), .address(kernel_address[1][1]), .write_data(ld_kb_data), .read_data(kernel_read[1][1]));

    // POINT TABLE

    logic [1:0]       table_loader;
    logic [1:0]       table_sequencer;
    logic [1:0]       table_streamer;
    logic [1:0]       table_enable;
    logic [1:0]       table_write;
    logic [1:0][7:0]  table_address;
    logic [1:0][63:0] table_data;
    logic [1:0][63:0] table_read;
    logic             sequencer_read_half;
    logic             streamer_read_half;

    // Fixed priority per half: loader, then sequencer, then streamer
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            table_loader[half] = ld_pt_we && ld_pt_half == half[0];
            table_sequencer[half] = seq_pt_req && seq_pt_half == half[0];
            table_streamer[half] = str_pt_req && str_pt_half == half[0];
            table_enable[half] = table_loader[half] || table_sequencer[half] || table_streamer[half];
            table_write[half] = table_loader[half] || (table_sequencer[half] && seq_pt_we);
            table_address[half] = table_loader[half] ? ld_pt_addr : table_sequencer[half] ? seq_pt_addr : str_pt_addr;
            table_data[half] = table_loader[half] ? ld_pt_data : seq_pt_wdata;
        end
    end

    assign seq_pt_grant = seq_pt_req && !table_loader[seq_pt_half];
    assign str_pt_grant = str_pt_req && !table_loader[str_pt_half] && !table_sequencer[str_pt_half];

    always_ff @(posedge clk) begin
        if (seq_pt_grant) begin
            sequencer_read_half <= seq_pt_half;
        end
        if (str_pt_grant) begin
            streamer_read_half <= str_pt_half;
        end
    end

    assign seq_pt_rdata = table_read[sequencer_read_half];
    assign str_pt_rdata = table_read[streamer_read_half];

    ste_sram u_point_h0 (.clk(clk), .chip_enable(table_enable[0]), .write_enable(table_write[0]), .address(table_address[0]), .write_data(table_data[0]), .read_data(table_read[0]));
    ste_sram u_point_h1 (.clk(clk), .chip_enable(table_enable[1]), .write_enable(table_write[1]), .address(table_address[1]), .write_data(table_data[1]), .read_data(table_read[1]));

endmodule
