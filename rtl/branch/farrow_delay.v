module farrow_delay (
    input         clk,
    input         rst_n,
    input         sample_valid,
    input         sample_last,
    input         sample_shadow,
    input  [31:0] sample_data,
    input  [7:0]  mu_active,
    input  [7:0]  mu_next,
    output reg    x_valid,
    output reg    x_shadow,
    output [31:0] x_data,
    output        busy
);

    // Each lane sums K1 to K3 as the four samples of a job arrive, then runs the job through
    // one multiplier and one adder in a loop: K3*mu, +K2, *mu, +K1, *mu, +0, *10923, +p0.
    // The shadow job starts seven cycles after the current-delay one, so the two never use
    // the multiplier, the adder or the coefficient registers in the same cycle.
    reg [1:0] order;
    reg [7:0] step;
    reg [7:0] step_shadow;
    reg [7:0] mu;

    wire load = sample_valid & sample_last;

    // arrival order of the samples in a job: p[-1], p0, p1, p2
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order <= 2'd0;
        end else if (sample_valid) begin
            order <= sample_last ? 2'd0 : order + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 8'd0;
            step_shadow <= 8'd0;
            x_valid <= 1'b0;
            x_shadow <= 1'b0;
            mu <= 8'd0;
        end else begin
            step <= {step[6:0], load};
            step_shadow <= {step_shadow[6:0], load & sample_shadow};
            x_valid <= step[7];
            x_shadow <= step_shadow[7];
            if (load) begin
                mu <= sample_shadow ? mu_next : mu_active;
            end
        end
    end

    // multiplier operand: mu for the three horner steps, 1/6 in Q0.16 for the last
    wire signed [14:0] factor = step[6] ? 15'sd10923 : {7'd0, mu};

    assign busy = (|step) | x_valid;

    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : lane
            reg signed [19:0] k1;
            reg signed [19:0] k2;
            reg signed [19:0] k3;
            reg signed [15:0] centre;
            reg signed [15:0] centre_late;
            reg signed [36:0] product;
            reg signed [21:0] w;
            reg        [15:0] x;

            // polynomial coefficients, one sample per cycle:
            // K1 = -2 p[-1] - 3 p0 + 6 p1 - p2, K2 = 3 p[-1] - 6 p0 + 3 p1, K3 = -p[-1] + 3 p0 - 3 p1 + p2
            wire signed [15:0] sample = sample_data[16*part +: 16];
            wire signed [19:0] once = {{4{sample[15]}}, sample};
            wire signed [19:0] minus_once = -once;
            wire signed [19:0] thrice = once + {once[18:0], 1'b0};
            wire signed [19:0] minus_thrice = -thrice;
            wire signed [19:0] minus_twice = {minus_once[18:0], 1'b0};
            wire signed [19:0] six = {thrice[18:0], 1'b0};
            wire signed [19:0] minus_six = {minus_thrice[18:0], 1'b0};
            reg  signed [19:0] k1_term;
            reg  signed [19:0] k2_term;
            reg  signed [19:0] k3_term;

            always @(*) begin
                case (order)
                    2'd0: begin
                        k1_term = minus_twice;
                        k2_term = thrice;
                        k3_term = minus_once;
                    end
                    2'd1: begin
                        k1_term = minus_thrice;
                        k2_term = minus_six;
                        k3_term = thrice;
                    end
                    2'd2: begin
                        k1_term = six;
                        k2_term = thrice;
                        k3_term = minus_thrice;
                    end
                    default: begin
                        k1_term = minus_once;
                        k2_term = 20'sd0;
                        k3_term = once;
                    end
                endcase
            end

            wire signed [19:0] k1_next = (order == 2'd0 ? 20'sd0 : k1) + k1_term;
            wire signed [19:0] k2_next = (order == 2'd0 ? 20'sd0 : k2) + k2_term;
            wire signed [19:0] k3_next = (order == 2'd0 ? 20'sd0 : k3) + k3_term;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    k1 <= 20'sd0;
                    k2 <= 20'sd0;
                    k3 <= 20'sd0;
                    centre <= 16'sd0;
                    centre_late <= 16'sd0;
                end else begin
                    if (sample_valid) begin
                        k1 <= k1_next;
                        k2 <= k2_next;
                        k3 <= k3_next;
                    end
                    if (sample_valid && order == 2'd1) begin
                        centre <= sample;
                    end
                    if (step[3]) begin
                        centre_late <= centre;
                    end
                end
            end

            // multiply
            wire signed [21:0] k3_wide = {{2{k3[19]}}, k3};
            wire signed [21:0] multiplicand = step[0] ? k3_wide : w;
            wire signed [36:0] product_next = multiplicand * factor;

            // add with rounding: K2 after the first product, K1 after the second, nothing after the third;
            // the addend enters above the rounding point, so one carry chain gives K + ((P + 128) >>> 8)
            wire signed [30:0] product_low = product[30:0];
            wire signed [30:0] k2_shifted = {{3{k2[19]}}, k2, 8'd0};
            wire signed [30:0] k1_shifted = {{3{k1[19]}}, k1, 8'd0};
            wire signed [30:0] addend = step[1] ? k2_shifted : (step[3] ? k1_shifted : 31'sd0);
            wire signed [30:0] w_sum = addend + product_low + 31'sd128;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product <= 37'sd0;
                    w <= 22'sd0;
                end else begin
                    product <= product_next;
                    w <= w_sum[29:8];
                end
            end

            // last rounding with p0 added above the rounding point, then saturation to 16 bits
            wire signed [36:0] centre_shifted = {{5{centre_late[15]}}, centre_late, 16'd0};
            wire signed [36:0] x_sum = centre_shifted + product + 37'sd32768;
            wire signed [20:0] x_rounded = x_sum[36:16];
            wire               x_high = x_rounded > 21'sd32767;
            wire               x_low = x_rounded < -21'sd32768;
            wire        [15:0] x_next = x_high ? 16'h7fff : (x_low ? 16'h8000 : x_rounded[15:0]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    x <= 16'd0;
                end else if (step[7]) begin
                    x <= x_next;
                end
            end

            assign x_data[16*part +: 16] = x;
        end
    endgenerate

endmodule
