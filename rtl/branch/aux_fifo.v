module aux_fifo (
    input         clk_aux,
    input         rst_aux_n,
    input         write_valid,
    input  [31:0] write_data,
    input         clk_dsp,
    input         rst_dsp_n,
    input         read_enable,
    output        read_valid,
    output [31:0] read_data,
    output reg    overflow
);

    reg  [255:0] storage;
    reg  [3:0]   write_binary;
    reg  [3:0]   write_gray;
    reg          overflow_toggle;
    wire [3:0]   read_gray_aux;
    reg  [3:0]   read_binary;
    reg  [3:0]   read_gray;
    wire [3:0]   write_gray_dsp;
    wire         overflow_toggle_dsp;
    reg          overflow_toggle_seen;

    // write side
    wire       full = write_gray == {~read_gray_aux[3:2], read_gray_aux[1:0]};
    wire       push = write_valid & ~full;
    wire [3:0] write_binary_next = write_binary + 4'd1;

    always @(posedge clk_aux or negedge rst_aux_n) begin
        if (!rst_aux_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
            overflow_toggle <= 1'b0;
        end else begin
            if (push) begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
            end
            if (write_valid && full) begin
                overflow_toggle <= ~overflow_toggle;
            end
        end
    end

    // one register per entry: a part-select at a variable base on the left-hand side reaches
    // Yosys's Verilog as a negative-base select, which Verilator reads at base 0
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : storage_entry
            always @(posedge clk_aux or negedge rst_aux_n) begin
                if (!rst_aux_n) begin
                    storage[32*entry +: 32] <= 32'd0;
                end else if (push && write_binary[2:0] == entry) begin
                    storage[32*entry +: 32] <= write_data;
                end
            end
        end
    endgenerate

    sync_2ff #(
        .WIDTH(4)
    ) u_read_pointer_sync (
        .clk  (clk_aux),
        .rst_n(rst_aux_n),
        .d    (read_gray),
        .q    (read_gray_aux)
    );

    // read side
    sync_2ff #(
        .WIDTH(4)
    ) u_write_pointer_sync (
        .clk  (clk_dsp),
        .rst_n(rst_dsp_n),
        .d    (write_gray),
        .q    (write_gray_dsp)
    );

    assign read_valid = read_gray != write_gray_dsp;
    assign read_data = storage[32*read_binary[2:0] +: 32];

    wire       pop = read_enable & read_valid;
    wire [3:0] read_binary_next = read_binary + 4'd1;

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        end
    end

    // overflow event into the dsp domain
    sync_2ff #(
        .WIDTH(1)
    ) u_overflow_sync (
        .clk  (clk_dsp),
        .rst_n(rst_dsp_n),
        .d    (overflow_toggle),
        .q    (overflow_toggle_dsp)
    );

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            overflow_toggle_seen <= 1'b0;
            overflow <= 1'b0;
        end else begin
            overflow_toggle_seen <= overflow_toggle_dsp;
            overflow <= overflow_toggle_dsp ^ overflow_toggle_seen;
        end
    end

endmodule
