module cancel_out (
    input             clk,
    input             rst_n,
    input             accept,
    input      [31:0] rx_data,
    input      [47:0] estimate,
    output reg [31:0] main_sample,
    output reg        cor_valid,
    output reg [31:0] cor_data,
    output            busy
);

    // the subtraction waits six cycles so the port latency is eight; the estimate it uses is
    // ready 18 cycles after the previous sample, three cycles early at the shortest spacing
    localparam WAIT = 6;

    reg [WAIT-1:0] wait_line;

    wire signed [24:0] main_re = {{9{main_sample[31]}}, main_sample[31:16]};
    wire signed [24:0] main_im = {{9{main_sample[15]}}, main_sample[15:0]};
    wire signed [24:0] estimate_re = {estimate[47], estimate[47:24]};
    wire signed [24:0] estimate_im = {estimate[23], estimate[23:0]};

    // subtract with saturation
    wire signed [24:0] difference_re = main_re - estimate_re;
    wire signed [24:0] difference_im = main_im - estimate_im;
    wire               high_re = difference_re > 25'sd32767;
    wire               low_re = difference_re < -25'sd32768;
    wire               high_im = difference_im > 25'sd32767;
    wire               low_im = difference_im < -25'sd32768;
    wire        [15:0] cor_re = high_re ? 16'h7fff : (low_re ? 16'h8000 : difference_re[15:0]);
    wire        [15:0] cor_im = high_im ? 16'h7fff : (low_im ? 16'h8000 : difference_im[15:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_sample <= 32'd0;
            wait_line <= {WAIT{1'b0}};
            cor_valid <= 1'b0;
            cor_data <= 32'd0;
        end else begin
            if (accept) begin
                main_sample <= rx_data;
            end
            wait_line <= {wait_line[WAIT-2:0], accept};
            cor_valid <= wait_line[WAIT-1];
            if (wait_line[WAIT-1]) begin
                cor_data <= {cor_re, cor_im};
            end
        end
    end

    assign busy = |wait_line;

endmodule
