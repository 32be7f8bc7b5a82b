`include "tnc_defines.vh"

module cov_engine #(
    parameter TAPS = `TNC_TAPS
) (
    input                 clk,
    input                 rst_n,
    input                 update_start,
    input                 update_first,
    input  [32*TAPS-1:0]  regressor,
    input  [31:0]         main_sample,
    output                bank_enable,
    output                bank_write,
    output [7:0]          bank_address,
    output [63:0]         bank_write_data,
    input  [63:0]         bank_read_data,
    output                busy
);

    localparam [7:0] WORDS = TAPS * (TAPS + 1) / 2 + TAPS;
    localparam [3:0] LAST_TAP = TAPS - 1;

    reg [32*TAPS-1:0] snapshot;
    reg [31:0]        snapshot_sample;
    reg               first;
    reg               issuing;
    reg               issue;
    reg [7:0]         word;
    reg               correlation;
    reg [3:0]         row;
    reg [3:0]         column;

    reg               operand_valid;
    reg [7:0]         operand_address;
    reg signed [15:0] a_re;
    reg signed [15:0] a_im;
    reg signed [15:0] b_re;
    reg signed [15:0] b_im;
    reg               operand_second;
    reg               product_valid;
    reg               product_second;
    reg signed [31:0] product_a;
    reg signed [31:0] product_b;
    reg               term_valid;
    reg [7:0]         term_address;
    reg signed [23:0] term_re;
    reg signed [23:0] term_im;
    reg               write_valid;
    reg [7:0]         write_address;
    reg [31:0]        write_re;
    reg [31:0]        write_im;

    // one word every second cycle: its real products in the first, its imaginary ones in the
    // second, the bank read in the second and the write three cycles later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= {32*TAPS{1'b0}};
            snapshot_sample <= 32'd0;
            first <= 1'b0;
        end else if (update_start) begin
            snapshot <= regressor;
            snapshot_sample <= main_sample;
            first <= update_first;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            issue <= 1'b0;
            word <= 8'd0;
            correlation <= 1'b0;
            row <= 4'd0;
            column <= 4'd0;
        end else if (update_start) begin
            issuing <= 1'b1;
            issue <= 1'b1;
            word <= 8'd0;
            correlation <= 1'b1;
            row <= 4'd0;
            column <= 4'd0;
        end else if (issuing) begin
            issue <= ~issue;
            if (issue) begin
                word <= word + 8'd1;
                if (word == WORDS - 8'd1) begin
                    issuing <= 1'b0;
                end
                if (correlation) begin
                    if (row == LAST_TAP) begin
                        correlation <= 1'b0;
                        row <= 4'd0;
                        column <= 4'd0;
                    end else begin
                        row <= row + 4'd1;
                    end
                end else if (column == LAST_TAP) begin
                    row <= row + 4'd1;
                    column <= row + 4'd1;
                end else begin
                    column <= column + 4'd1;
                end
            end
        end
    end

    // operand select: p[j] pairs u[j] with d, R[j][k] pairs u[j] with u[k]
    reg [31:0] a_word;
    reg [31:0] b_word;
    integer    select;

    always @(*) begin
        a_word = 32'd0;
        b_word = snapshot_sample;
        for (select = 0; select < TAPS; select = select + 1) begin
            if (row == select[3:0]) begin
                a_word = snapshot[32*select +: 32];
            end
        end
        if (!correlation) begin
            for (select = 0; select < TAPS; select = select + 1) begin
                if (column == select[3:0]) begin
                    b_word = snapshot[32*select +: 32];
                end
            end
        end
    end

    wire load = issuing & issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_second <= 1'b0;
            operand_address <= 8'd0;
            a_re <= 16'sd0;
            a_im <= 16'sd0;
            b_re <= 16'sd0;
            b_im <= 16'sd0;
        end else begin
            operand_valid <= load;
            operand_second <= operand_valid;
            if (load) begin
                operand_address <= word;
                a_re <= a_word[31:16];
                a_im <= a_word[15:0];
                b_re <= b_word[31:16];
                b_im <= b_word[15:0];
            end
        end
    end

    // conj(a) * b: a.re b.re and a.im b.im first, then a.re b.im and a.im b.re
    wire signed [15:0] b_first = operand_second ? b_im : b_re;
    wire signed [15:0] b_second = operand_second ? b_re : b_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_second <= 1'b0;
            product_a <= 32'sd0;
            product_b <= 32'sd0;
        end else begin
            product_valid <= operand_valid;
            product_second <= operand_second;
            product_a <= a_re * b_first;
            product_b <= a_im * b_second;
        end
    end

    // product shift with rounding
    wire signed [32:0] shift_sum_re = product_a + product_b + 33'sd256;
    wire signed [32:0] shift_sum_im = product_a - product_b + 33'sd256;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_address <= 8'd0;
            term_re <= 24'sd0;
            term_im <= 24'sd0;
        end else begin
            term_valid <= product_second;
            if (product_valid) begin
                term_address <= operand_address;
                term_re <= shift_sum_re[32:9];
            end
            if (product_second) begin
                term_im <= shift_sum_im[32:9];
            end
        end
    end

    // accumulate into the word read two cycles earlier
    wire [31:0] old_re = first ? 32'd0 : bank_read_data[63:32];
    wire [31:0] old_im = first ? 32'd0 : bank_read_data[31:0];
    wire [31:0] term_re_wide = {{8{term_re[23]}}, term_re};
    wire [31:0] term_im_wide = {{8{term_im[23]}}, term_im};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_address <= 8'd0;
            write_re <= 32'd0;
            write_im <= 32'd0;
        end else begin
            write_valid <= term_valid;
            write_address <= term_address;
            write_re <= old_re + term_re_wide;
            write_im <= old_im + term_im_wide;
        end
    end

    // bank port
    wire read_now = operand_second & ~first;

    assign bank_enable = read_now | write_valid;
    assign bank_write = write_valid;
    assign bank_address = write_valid ? write_address : operand_address;
    assign bank_write_data = {write_re, write_im};

    assign busy = issuing | operand_valid | operand_second | product_valid | product_second
                | term_valid | write_valid;

endmodule
