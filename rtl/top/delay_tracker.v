`include "tnc_defines.vh"

module delay_tracker #(
    parameter TAPS = `TNC_TAPS
) (
    input             clk,
    input             rst_n,

    input             start,
    input             cancel,
    input      [1:0]  branch,
    input      [35:0] collected_delay_flat,
    input      [31:0] collected_mu_flat,
    input      [35:0] committed_delay_flat,
    input      [31:0] committed_mu_flat,
    input             track_enable,
    input      [7:0]  track_step,

    output     [3:0]  tap_index,
    input      [31:0] tap,
    output reg        done,
    output reg [8:0]  delay_new,
    output reg [7:0]  mu_new,

    input      [3:0]  shift_index,
    output            source_valid,
    output reg [3:0]  align_index
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] FETCH = 3'd1;
    localparam [2:0] ABSOLUTE = 3'd2;
    localparam [2:0] SQUARE = 3'd3;
    localparam [2:0] COMPARE = 3'd4;
    localparam [2:0] STEP = 3'd5;
    localparam [2:0] SHIFT = 3'd6;
    localparam [2:0] ALIGN = 3'd7;

    localparam [3:0] FIRST_TAP = 4'd0;
    localparam [3:0] SECOND_TAP = 4'd1;
    localparam [3:0] NEXT_TO_LAST_TAP = TAPS - 2;
    localparam [3:0] LAST_TAP = TAPS - 1;
    localparam [32:0] TRACK_MIN = 33'd1 << 20;
    localparam [18:0] TOTAL_MIN = 19'd5 * 19'd256;
    localparam [18:0] TOTAL_MAX = 19'd500 * 19'd256;
    localparam [10:0] TAPS_WIDE = TAPS;

    reg  [2:0]  state;
    reg  [2:0]  value_count;
    reg  [3:0]  bit_count;
    reg  [30:0] multiplicand;
    reg  [15:0] multiplier;
    reg  [15:0] sample;
    reg  [32:0] accumulator;
    reg  [32:0] energy_first;
    reg  [8:0]  delay_collected;
    reg  [7:0]  mu_collected;
    reg  [8:0]  delay_next;
    reg  [7:0]  mu_next;
    reg         enabled;
    reg  [7:0]  step;
    reg         grow;
    reg         shrink;
    reg  [10:0] shift;
    reg  [1:0]  branch_held;

    // edge taps: 0 and 1 give the first energy, TAPS-2 and TAPS-1 the last
    assign tap_index = (value_count[2:1] == 2'd0) ? FIRST_TAP :
                       (value_count[2:1] == 2'd1) ? SECOND_TAP :
                       (value_count[2:1] == 2'd2) ? NEXT_TO_LAST_TAP : LAST_TAP;

    wire [15:0] part = value_count[0] ? tap[15:0] : tap[31:16];
    wire [15:0] magnitude = sample[15] ? 16'd0 - sample : sample;
    wire [32:0] accumulator_next = multiplier[0] ? accumulator + {2'd0, multiplicand} : accumulator;

    wire [33:0] double_first = {energy_first, 1'b0};
    wire [33:0] double_last = {accumulator, 1'b0};

    wire [18:0] total = {2'd0, delay_next, mu_next};
    wire [18:0] stepped = grow ? total + {11'd0, step} : shrink ? total - {11'd0, step} : total;
    wire [16:0] clamped = (stepped < TOTAL_MIN) ? TOTAL_MIN[16:0] : (stepped > TOTAL_MAX) ? TOTAL_MAX[16:0] : stepped[16:0];

    // tap shift: written tap i takes solved tap i + s, where s is the change of the total delay in
    // 1/256 sample, rounded to whole samples (half up), in 11-bit two's complement
    wire [18:0] delta = {2'd0, delay_new, mu_new} - {2'd0, delay_collected, mu_collected};
    wire [18:0] delta_sum = delta + 19'd128;
    wire [10:0] source = {7'd0, shift_index} + shift;
    wire [10:0] shift_magnitude = shift[10] ? 11'd0 - shift : shift;
    wire        shift_inside = shift_magnitude < TAPS_WIDE;
    wire [3:0]  shift_wrapped = shift[10] ? shift[3:0] + TAPS_WIDE[3:0] : shift[3:0];

    assign source_valid = !source[10] && (source < TAPS_WIDE);

    // The branch is held a cycle, so that its copy sits by the delay selection; the solver sets it
    // when it takes the branch, many cycles before it starts the tracker.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            branch_held <= 2'd0;
        end else begin
            branch_held <= branch;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            value_count <= 3'd0;
            bit_count <= 4'd0;
            multiplicand <= 31'd0;
            multiplier <= 16'd0;
            sample <= 16'd0;
            accumulator <= 33'd0;
            energy_first <= 33'd0;
            delay_collected <= 9'd0;
            mu_collected <= 8'd0;
            delay_next <= 9'd0;
            mu_next <= 8'd0;
            enabled <= 1'b0;
            step <= 8'd0;
            grow <= 1'b0;
            shrink <= 1'b0;
            shift <= 11'd0;
            align_index <= 4'd0;
            done <= 1'b0;
            delay_new <= 9'd0;
            mu_new <= 8'd0;
        end else begin
            done <= 1'b0;
            if (cancel) begin
                state <= IDLE;
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            state <= FETCH;
                            value_count <= 3'd0;
                            accumulator <= 33'd0;
                            delay_collected <= collected_delay_flat[9*branch_held +: 9];
                            mu_collected <= collected_mu_flat[8*branch_held +: 8];
                            delay_next <= committed_delay_flat[9*branch_held +: 9];
                            mu_next <= committed_mu_flat[8*branch_held +: 8];
                            step <= track_step;
                            enabled <= track_enable && (track_step != 8'd0);
                        end
                    end

                    FETCH: begin
                        sample <= part;
                        state <= ABSOLUTE;
                    end

                    ABSOLUTE: begin
                        multiplicand <= {15'd0, magnitude};
                        multiplier <= magnitude;
                        bit_count <= 4'd0;
                        state <= SQUARE;
                    end

                    SQUARE: begin
                        multiplicand <= {multiplicand[29:0], 1'b0};
                        multiplier <= {1'b0, multiplier[15:1]};
                        bit_count <= bit_count + 4'd1;
                        if (bit_count == 4'd15) begin
                            value_count <= value_count + 3'd1;
                            if (value_count == 3'd3) begin
                                energy_first <= accumulator_next;
                                accumulator <= 33'd0;
                            end else begin
                                accumulator <= accumulator_next;
                            end
                            state <= (value_count == 3'd7) ? COMPARE : FETCH;
                        end else begin
                            accumulator <= accumulator_next;
                        end
                    end

                    COMPARE: begin
                        enabled <= enabled && (delay_collected == delay_next) && (mu_collected == mu_next);
                        grow <= ({1'b0, accumulator} > double_first) && (accumulator >= TRACK_MIN);
                        shrink <= ({1'b0, energy_first} > double_last) && (energy_first >= TRACK_MIN);
                        state <= STEP;
                    end

                    STEP: begin
                        if (enabled) begin
                            delay_new <= clamped[16:8];
                            mu_new <= clamped[7:0];
                        end else begin
                            delay_new <= delay_next;
                            mu_new <= mu_next;
                        end
                        state <= SHIFT;
                    end

                    SHIFT: begin
                        shift <= delta_sum[18:8];
                        state <= ALIGN;
                    end

                    ALIGN: begin
                        align_index <= shift_inside ? shift_wrapped : 4'd0;
                        done <= 1'b1;
                        state <= IDLE;
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
