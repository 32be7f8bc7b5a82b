`include "tnc_defines.vh"

module fir_mac #(
    parameter TAPS = `TNC_TAPS
) (
    input                     clk,
    input                     rst_n,
    input                     start,
    input      [4:0]          phase,
    input                     switch_slot,
    input                     commit_taps,
    input                     tap_write,
    input      [3:0]          tap_index,
    input      [31:0]         tap_data,
    input                     x_valid,
    input                     x_shadow,
    input      [31:0]         x_data,
    output reg [32*TAPS-1:0]  regressor,
    output reg [47:0]         estimate,
    output                    busy
);

    // tap j is multiplied in phase 15 - j, so the fresh sample x[n] is needed only in phase 15
    localparam [4:0] FIRST_PHASE = 16 - TAPS;
    localparam [4:0] LAST_PHASE = 15;
    localparam [3:0] SHADOW_TOP = TAPS - 2;

    reg [32*TAPS-1:0]     active_taps;
    reg [32*TAPS-1:0]     shadow_taps;
    reg [32*(TAPS-1)-1:0] shadow_line;
    reg [3:0]             shadow_pointer;

    reg               operand_valid;
    reg               operand_first;
    reg               operand_last;
    reg signed [15:0] tap_re;
    reg signed [15:0] tap_im;
    reg signed [15:0] x_re;
    reg signed [15:0] x_im;
    reg               product_valid;
    reg               product_first;
    reg               product_last;
    reg signed [31:0] product_rr;
    reg signed [31:0] product_ii;
    reg signed [31:0] product_ri;
    reg signed [31:0] product_ir;
    reg signed [37:0] accumulator_re;
    reg signed [37:0] accumulator_im;

    wire operate = phase >= FIRST_PHASE && phase <= LAST_PHASE;
    wire push = phase == LAST_PHASE;
    wire shadow_write = x_valid & x_shadow;

    // In the slot that computes the first estimate of a block the shadow line replaces the
    // line in phase 1, after the previous slot's push. The last shadow sample can arrive up to
    // phase 5 of that slot, so it is then written into the line as well.
    wire switch_copy = switch_slot && phase == 5'd1;
    wire late_shadow = switch_slot && shadow_write;

    // operand select
    wire [3:0] tap = LAST_PHASE[3:0] - phase[3:0];
    reg [31:0] tap_word;
    reg [31:0] line_word;
    integer    select;

    always @(*) begin
        tap_word = 32'd0;
        line_word = x_data;
        for (select = 0; select < TAPS; select = select + 1) begin
            if (tap == select[3:0]) begin
                tap_word = active_taps[32*select +: 32];
            end
        end
        for (select = 1; select < TAPS; select = select + 1) begin
            if (tap == select[3:0]) begin
                line_word = regressor[32*(select-1) +: 32];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            tap_re <= 16'sd0;
            tap_im <= 16'sd0;
            x_re <= 16'sd0;
            x_im <= 16'sd0;
        end else begin
            operand_valid <= operate;
            operand_first <= phase == FIRST_PHASE;
            operand_last <= push;
            tap_re <= tap_word[31:16];
            tap_im <= tap_word[15:0];
            x_re <= line_word[31:16];
            x_im <= line_word[15:0];
        end
    end

    // complex multiply
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            product_rr <= 32'sd0;
            product_ii <= 32'sd0;
            product_ri <= 32'sd0;
            product_ir <= 32'sd0;
        end else begin
            product_valid <= operand_valid;
            product_first <= operand_first;
            product_last <= operand_last;
            product_rr <= tap_re * x_re;
            product_ii <= tap_im * x_im;
            product_ri <= tap_re * x_im;
            product_ir <= tap_im * x_re;
        end
    end

    // accumulate, starting from the rounding constant so the estimate is a plain shift
    wire signed [37:0] rr_wide = {{6{product_rr[31]}}, product_rr};
    wire signed [37:0] ii_wide = {{6{product_ii[31]}}, product_ii};
    wire signed [37:0] ri_wide = {{6{product_ri[31]}}, product_ri};
    wire signed [37:0] ir_wide = {{6{product_ir[31]}}, product_ir};
    wire signed [37:0] base_re = product_first ? 38'sd8192 : accumulator_re;
    wire signed [37:0] base_im = product_first ? 38'sd8192 : accumulator_im;
    wire signed [37:0] sum_re = base_re + rr_wide - ii_wide;
    wire signed [37:0] sum_im = base_im + ri_wide + ir_wide;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_re <= 38'sd0;
            accumulator_im <= 38'sd0;
            estimate <= 48'd0;
        end else begin
            if (product_valid) begin
                accumulator_re <= sum_re;
                accumulator_im <= sum_im;
            end
            if (start) begin
                estimate <= 48'd0;
            end else if (product_valid && product_last) begin
                estimate <= {sum_re[37:14], sum_im[37:14]};
            end
        end
    end

    assign busy = operand_valid | product_valid;

    // regressor line, x[n] in the lowest word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            regressor <= {32*TAPS{1'b0}};
        end else if (start) begin
            regressor <= {32*TAPS{1'b0}};
        end else if (push) begin
            regressor <= {regressor[32*(TAPS-1)-1:0], x_data};
        end else begin
            if (switch_copy) begin
                regressor[32*TAPS-33:0] <= shadow_line;
            end
            if (late_shadow) begin
                regressor[31:0] <= x_data;
            end
        end
    end

    // shadow line, written from its oldest word down as the shadow samples arrive
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_pointer <= SHADOW_TOP;
        end else if (start || (push && switch_slot)) begin
            shadow_pointer <= SHADOW_TOP;
        end else if (shadow_write) begin
            shadow_pointer <= shadow_pointer - 4'd1;
        end
    end

    genvar word;
    generate
        for (word = 0; word < TAPS - 1; word = word + 1) begin : shadow_word
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    shadow_line[32*word +: 32] <= 32'd0;
                end else if (shadow_write && shadow_pointer == word) begin
                    shadow_line[32*word +: 32] <= x_data;
                end
            end
        end
    endgenerate

    // tap sets
    genvar index;
    generate
        for (index = 0; index < TAPS; index = index + 1) begin : shadow_tap
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    shadow_taps[32*index +: 32] <= 32'd0;
                end else if (tap_write && tap_index == index) begin
                    shadow_taps[32*index +: 32] <= tap_data;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_taps <= {32*TAPS{1'b0}};
        end else if (commit_taps) begin
            active_taps <= shadow_taps;
        end
    end

endmodule
