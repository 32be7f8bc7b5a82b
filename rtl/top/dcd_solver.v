`include "tnc_defines.vh"

module dcd_solver #(
    parameter TAPS = `TNC_TAPS
) (
    input              clk,
    input              rst_n,
    input              test_mode,

    input      [3:0]   block_closed,
    input      [3:0]   branch_active,
    output     [1:0]   branch,
    output     [3:0]   released,

    output reg         read_enable,
    output reg [7:0]   read_address,
    input      [255:0] read_data_flat,

    output reg         track_start,
    output             track_cancel,
    input      [3:0]   track_tap_index,
    output     [31:0]  track_tap,
    input              track_done,
    input      [3:0]   align_index,
    output reg [3:0]   shift_index,
    input              source_valid,
    input      [8:0]   tracked_delay,
    input      [7:0]   tracked_mu,

    output reg         write_tap,
    output reg [3:0]   write_index,
    output reg [31:0]  write_data,
    output reg         write_delay,
    output reg [8:0]   write_delay_int,
    output reg [7:0]   write_delay_mu,
    output reg         write_commit
);

    // request register, top port register, four cycles in the branch, top port register, the shifted word
    // and the swapped word
    localparam READ_LATENCY = 8;
    localparam FLUSH_CYCLES = 8;
    localparam ITERATIONS = 64;
    localparam AMPLITUDE_TOP = 14;
    localparam RW = 56;
    localparam HW = 24;
    localparam SW = 32 + AMPLITUDE_TOP;

    // one-hot state, so that each state's decode is a flop of its own
    localparam STATES = 11;
    localparam IDLE = 0;
    localparam LOAD = 1;
    localparam CHECK = 2;
    localparam PASS = 3;
    localparam ROTATE = 4;
    localparam TRACK = 5;
    localparam ALIGN = 6;
    localparam WRITE = 7;
    localparam DELAY = 8;
    localparam COMMIT = 9;
    localparam FLUSH = 10;
    localparam [STATES-1:0] ONE = 1;

    localparam [7:0] TAPS_WIDE = TAPS;
    localparam [4:0] TAPS_COUNT = TAPS;
    localparam [4:0] LOAD_COUNT = 2 * TAPS;
    localparam [3:0] LAST_TAP = TAPS - 1;
    localparam [3:0] NEXT_TO_LAST_TAP = TAPS - 2;
    localparam [6:0] LAST_ITERATION = ITERATIONS - 1;

    reg  [STATES-1:0]  state;
    reg  [1:0]         current;

    reg  [3:0]         waiting;
    reg  [15:0]        older;
    reg  [3:0]         eligible;
    reg  [1:0]         pick;

    reg  [4:0]         issue_count;
    reg  [READ_LATENCY-1:0] read_pipe;
    reg  [4:0]         arrival_count;
    reg                load_diagonal;
    reg                load_residual;
    reg  [SW-1:0]      shifted_real;
    reg  [SW-1:0]      shifted_imag;
    reg                swap_real;
    reg                straight_imag;
    reg                invert_real;
    reg                invert_imag;
    reg                shifted_diagonal;
    reg                shifted_residual;
    reg  [SW-1:0]      operand_real;
    reg  [SW-1:0]      operand_imag;
    reg                subtract_real;
    reg                subtract_imag;
    reg  [3:0]         flush_count;
    reg  [3:0]         ring_head;

    reg  [RW*TAPS-1:0] residual_real;
    reg  [RW*TAPS-1:0] residual_imag;
    reg  [32*TAPS-1:0] diagonal;
    reg  [HW*TAPS-1:0] solution_real;
    reg  [HW*TAPS-1:0] solution_imag;

    reg                fresh_valid;
    reg  [3:0]         fresh_index;
    reg                candidate_valid;
    reg  [3:0]         candidate_index;
    reg  [RW-1:0]      candidate_magnitude_real;
    reg  [RW-1:0]      candidate_magnitude_imag;
    reg                candidate_positive_real;
    reg                candidate_positive_imag;
    reg  [SW-1:0]      candidate_threshold;

    reg                choice_valid;
    reg  [3:0]         choice_index;
    reg  [RW-1:0]      choice_magnitude;
    reg                choice_imag;
    reg                choice_positive;
    reg  [SW-1:0]      choice_threshold;

    reg  [RW-1:0]      best_magnitude;
    reg  [3:0]         best_index;
    reg                best_imag;
    reg                best_positive;
    reg  [SW-1:0]      best_threshold;

    reg                take_pending;
    reg                settled;
    reg  [3:0]         taken_index;
    reg                taken_imag;
    reg                taken_positive;
    reg  [SW-1:0]      taken_threshold;
    reg                taken_shrink;

    reg  [3:0]         amplitude;
    reg  [3:0]         descent;
    reg  [3:0]         shift_descent;
    reg  [6:0]         iteration_count;
    reg  [3:0]         step_index;
    reg                step_imag;
    reg                step_positive;
    reg  [HW-1:0]      solution_step;
    reg                abandon_pending;
    reg  [3:0]         active_seen;
    reg                load_phase;
    reg                checking;

    integer            b;
    integer            k;

    // queue of closed blocks, served oldest first
    wire [3:0] waiting_live = waiting & active_seen;
    wire [3:0] joining = block_closed & branch_active & ~waiting;

    always @* begin
        for (b = 0; b < 4; b = b + 1) begin
            eligible[b] = waiting_live[b];
            for (k = 0; k < 4; k = k + 1) begin
                if (k != b && waiting_live[k] && !older[4*b+k]) begin
                    eligible[b] = 1'b0;
                end
            end
        end
    end

    always @* begin
        pick = 2'd0;
        for (b = 3; b >= 0; b = b - 1) begin
            if (eligible[b]) begin
                pick = b[1:0];
            end
        end
    end

    wire start = state[IDLE] && (|eligible) && !abandon_pending;
    // a stop is acted on a cycle later, and the write-back is held off in the cycle between; a solve
    // that ends in that cycle still flushes, and no new one starts until it has
    wire stop_seen = !state[IDLE] && !state[FLUSH] && !branch_active[current];
    wire abandon = abandon_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 4'd0;
            older <= 16'd0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                if (joining[b]) begin
                    waiting[b] <= 1'b1;
                    for (k = 0; k < 4; k = k + 1) begin
                        if (k != b) begin
                            older[4*b+k] <= joining[k] ? (b < k) : 1'b0;
                            older[4*k+b] <= joining[k] ? (k < b) : 1'b1;
                        end
                    end
                end else if (!branch_active[b] || (start && pick == b[1:0])) begin
                    waiting[b] <= 1'b0;
                end
            end
        end
    end

    // element i sits at position i after every whole turn of the rings
    wire [RW-1:0] head_real = residual_real[RW-1:0];
    wire [RW-1:0] head_imag = residual_imag[RW-1:0];
    wire [31:0]   head_diagonal = diagonal[31:0];
    wire [HW-1:0] head_solution_real = solution_real[HW-1:0];
    wire [HW-1:0] head_solution_imag = solution_imag[HW-1:0];
    wire [RW-1:0] tail_real = residual_real[RW*TAPS-1 -: RW];
    wire [RW-1:0] tail_imag = residual_imag[RW*TAPS-1 -: RW];
    wire signed [SW-1:0] placed_diagonal = {diagonal[32*TAPS-1 -: 32], {AMPLITUDE_TOP{1'b0}}};

    function [15:0] saturate;
        input [HW-1:0] value;
        begin
            if (value[HW-1] && !(&value[HW-2:15])) begin
                saturate = 16'h8000;
            end else if (!value[HW-1] && (|value[HW-2:15])) begin
                saturate = 16'h7fff;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    // edge taps for the tracker, read with the rings at rest
    reg [HW-1:0] edge_real;
    reg [HW-1:0] edge_imag;

    always @* begin
        case (track_tap_index)
            4'd0: begin
                edge_real = solution_real[0 +: HW];
                edge_imag = solution_imag[0 +: HW];
            end
            4'd1: begin
                edge_real = solution_real[HW +: HW];
                edge_imag = solution_imag[HW +: HW];
            end
            NEXT_TO_LAST_TAP: begin
                edge_real = solution_real[HW*(TAPS-2) +: HW];
                edge_imag = solution_imag[HW*(TAPS-2) +: HW];
            end
            default: begin
                edge_real = solution_real[HW*(TAPS-1) +: HW];
                edge_imag = solution_imag[HW*(TAPS-1) +: HW];
            end
        endcase
    end

    assign track_tap = {saturate(edge_real), saturate(edge_imag)};

    // the winner's index, part, sign and threshold settle a cycle after its magnitude
    wire [3:0]    winner_index = take_pending ? taken_index : best_index;
    wire          winner_imag = take_pending ? taken_imag : best_imag;
    wire          winner_positive = take_pending ? taken_positive : best_positive;
    wire [SW-1:0] winner_threshold = take_pending ? taken_threshold : best_threshold;

    // amplitude test, the threshold R[j][j].re << a kept shifted as a falls; a winner taken in the
    // last cycle of the pass brings its first test along
    wire        settled_shrink = !best_threshold[SW-1] && ({{(RW+1-SW){1'b0}}, best_threshold} >= {best_magnitude, 1'b0});
    wire        choice_shrink = !choice_threshold[SW-1] && ({{(RW+1-SW){1'b0}}, choice_threshold} >= {choice_magnitude, 1'b0});
    // settled is take_pending stored inverted, so that synthesis keeps it apart as the shrink select
    wire        shrink = settled ? settled_shrink : taken_shrink;

    // read addresses
    wire [7:0] load_address = (issue_count == 5'd0) ? TAPS_WIDE :
                              (issue_count < TAPS_COUNT) ? read_address + TAPS_WIDE + 8'd1 - {3'd0, issue_count} :
                              {3'd0, issue_count} - TAPS_WIDE;
    wire [7:0] column_step = ({3'd0, issue_count} <= {4'd0, step_index}) ? TAPS_WIDE - {3'd0, issue_count} : 8'd1;
    wire [7:0] column_address = read_address + column_step;

    // residual update: the operands arrive swapped and inverted, and a subtraction adds its carry here
    wire        data_valid = read_pipe[READ_LATENCY-1];
    wire        arriving = read_pipe[READ_LATENCY-3];

    wire [RW-1:0] wide_real = {{(RW-SW){operand_real[SW-1]}}, operand_real};
    wire [RW-1:0] wide_imag = {{(RW-SW){operand_imag[SW-1]}}, operand_imag};
    wire [RW-1:0] updated_real = head_real + wide_real + {{(RW-1){1'b0}}, subtract_real};
    wire [RW-1:0] updated_imag = head_imag + wide_imag + {{(RW-1){1'b0}}, subtract_imag};

    // the load runs at a = 14 with plain operands, so they are p << 14 and the diagonal is their upper 32 bits
    wire [31:0] loaded_diagonal = operand_real[SW-1 -: 32];

    // solution step, applied as element step_index passes the head
    wire          step_here = (state[PASS] || state[ROTATE]) && (ring_head == step_index);
    wire [HW-1:0] stepped_real = (step_here && !step_imag) ? head_solution_real + solution_step : head_solution_real;
    wire [HW-1:0] stepped_imag = (step_here && step_imag) ? head_solution_imag + solution_step : head_solution_imag;

    wire loading = state[LOAD];
    wire ring_shift = (data_valid && (loading || state[PASS])) ||
                      state[ROTATE] ||
                      state[WRITE] ||
                      (state[ALIGN] && (ring_head != align_index));
    wire ring_clock;

    // largest residual
    wire [RW-1:0] magnitude_real = tail_real[RW-1] ? {RW{1'b0}} - tail_real : tail_real;
    wire [RW-1:0] magnitude_imag = tail_imag[RW-1] ? {RW{1'b0}} - tail_imag : tail_imag;

    wire imag_larger = candidate_magnitude_imag > candidate_magnitude_real;
    wire take = (choice_index == 4'd0) || (choice_magnitude > best_magnitude);

    wire read_drained = !read_enable && (read_pipe == {READ_LATENCY{1'b0}}) && !fresh_valid && !candidate_valid;
    wire load_done = (issue_count == LOAD_COUNT) && read_drained;
    wire pass_done = (issue_count == TAPS_COUNT) && read_drained;

    // the bank word is scaled, swapped and inverted as it arrives: a and the step hold while reads are in flight
    // the top clears the port words of the other branches
    wire [63:0] bank_word = read_data_flat[63:0] | read_data_flat[127:64] | read_data_flat[191:128] | read_data_flat[255:192];

    // the operand shifter counts the amplitude down from the top; the word is shifted in one cycle and
    // swapped and inverted in the next, with the swap and inversion decided alongside the shift
    wire signed [SW-1:0] placed_real = {bank_word[63:32], {AMPLITUDE_TOP{1'b0}}};
    wire signed [SW-1:0] placed_imag = {bank_word[31:0], {AMPLITUDE_TOP{1'b0}}};
    wire          swap = step_imag && !load_phase;
    wire          conjugate = arrival_count > {1'b0, step_index};

    // shift stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_real <= {SW{1'b0}};
            shifted_imag <= {SW{1'b0}};
            swap_real <= 1'b0;
            straight_imag <= 1'b1;
            invert_real <= 1'b0;
            invert_imag <= 1'b0;
            shifted_diagonal <= 1'b0;
            shifted_residual <= 1'b0;
        end else begin
            shifted_real <= placed_real >>> shift_descent;
            shifted_imag <= placed_imag >>> shift_descent;
            // one swap held in two flops of opposite sense, each driving the selects of one part
            swap_real <= swap;
            straight_imag <= !swap;
            invert_real <= !load_phase && (step_imag ? (step_positive == conjugate) : step_positive);
            invert_imag <= !load_phase && (step_imag ? step_positive : (step_positive != conjugate));
            shifted_diagonal <= load_phase && (arrival_count < TAPS_COUNT);
            shifted_residual <= load_phase && (arrival_count >= TAPS_COUNT);
        end
    end

    // swap and invert stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_real <= {SW{1'b0}};
            operand_imag <= {SW{1'b0}};
            subtract_real <= 1'b0;
            subtract_imag <= 1'b0;
            load_diagonal <= 1'b0;
            load_residual <= 1'b0;
        end else begin
            load_diagonal <= shifted_diagonal;
            load_residual <= shifted_residual;
            operand_real <= (swap_real ? shifted_imag : shifted_real) ^ {SW{invert_real}};
            operand_imag <= (straight_imag ? shifted_imag : shifted_real) ^ {SW{invert_imag}};
            subtract_real <= invert_real;
            subtract_imag <= invert_imag;
        end
    end

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ONE << IDLE;
            current <= 2'd0;
            issue_count <= 5'd0;
            ring_head <= 4'd0;
            read_enable <= 1'b0;
            read_address <= 8'd0;
            read_pipe <= {READ_LATENCY{1'b0}};
            flush_count <= 4'd0;
            checking <= 1'b0;
            iteration_count <= 7'd0;
            abandon_pending <= 1'b0;
            active_seen <= 4'd0;
            load_phase <= 1'b0;
            arrival_count <= 5'd0;
            track_start <= 1'b0;
            shift_index <= 4'd0;
            write_tap <= 1'b0;
            write_index <= 4'd0;
            write_data <= 32'd0;
            write_delay <= 1'b0;
            write_delay_int <= 9'd0;
            write_delay_mu <= 8'd0;
            write_commit <= 1'b0;
        end else begin
            read_enable <= 1'b0;
            read_pipe <= {read_pipe[READ_LATENCY-2:0], read_enable};
            track_start <= 1'b0;
            write_tap <= 1'b0;
            write_delay <= 1'b0;
            write_commit <= 1'b0;
            abandon_pending <= stop_seen;
            active_seen <= branch_active;

            if (arriving) begin
                arrival_count <= arrival_count + 5'd1;
            end
            if (ring_shift) begin
                ring_head <= (ring_head == LAST_TAP) ? 4'd0 : ring_head + 4'd1;
            end

            if (abandon) begin
                state <= ONE << FLUSH;
                checking <= 1'b0;
                load_phase <= 1'b0;
                flush_count <= 4'd0;
                read_pipe <= {READ_LATENCY{1'b0}};
            end else begin
                if (state[IDLE]) begin
                    if (start) begin
                        state <= ONE << LOAD;
                        current <= pick;
                        load_phase <= 1'b1;
                        arrival_count <= 5'd0;
                        issue_count <= 5'd0;
                        ring_head <= 4'd0;
                        iteration_count <= 7'd0;
                    end
                end

                if (state[LOAD]) begin
                    if (issue_count < LOAD_COUNT) begin
                        read_enable <= 1'b1;
                        read_address <= load_address;
                        issue_count <= issue_count + 5'd1;
                    end
                    if (load_done) begin
                        state <= ONE << CHECK;
                        checking <= 1'b1;
                        load_phase <= 1'b0;
                    end
                end

                // the counts and the first read are set in every check cycle and used once it passes
                if (state[CHECK]) begin
                    read_address <= TAPS_WIDE + {4'd0, winner_index};
                    issue_count <= (iteration_count == LAST_ITERATION) ? 5'd0 : 5'd1;
                    arrival_count <= 5'd0;
                    if (shrink) begin
                        if (amplitude == 4'd0) begin
                            state <= ONE << TRACK;
                            checking <= 1'b0;
                            track_start <= 1'b1;
                        end
                    end else begin
                        iteration_count <= iteration_count + 7'd1;
                        checking <= 1'b0;
                        if (iteration_count == LAST_ITERATION) begin
                            state <= ONE << ROTATE;
                        end else begin
                            state <= ONE << PASS;
                            read_enable <= 1'b1;
                        end
                    end
                end

                if (state[PASS]) begin
                    if (issue_count < TAPS_COUNT) begin
                        read_enable <= 1'b1;
                        read_address <= column_address;
                        issue_count <= issue_count + 5'd1;
                    end
                    if (pass_done) begin
                        state <= ONE << CHECK;
                        checking <= 1'b1;
                    end
                end

                if (state[ROTATE]) begin
                    issue_count <= issue_count + 5'd1;
                    if (issue_count == {1'b0, LAST_TAP}) begin
                        state <= ONE << TRACK;
                        track_start <= 1'b1;
                    end
                end

                if (state[TRACK]) begin
                    if (track_done) begin
                        state <= ONE << ALIGN;
                    end
                end

                if (state[ALIGN]) begin
                    if (ring_head == align_index) begin
                        state <= ONE << WRITE;
                        shift_index <= 4'd0;
                    end
                end

                if (state[WRITE]) begin
                    write_tap <= 1'b1;
                    write_index <= shift_index;
                    write_data <= source_valid ? {saturate(head_solution_real), saturate(head_solution_imag)} : 32'd0;
                    shift_index <= shift_index + 4'd1;
                    if (shift_index == LAST_TAP) begin
                        state <= ONE << DELAY;
                    end
                end

                if (state[DELAY]) begin
                    write_delay <= 1'b1;
                    write_delay_int <= tracked_delay;
                    write_delay_mu <= tracked_mu;
                    state <= ONE << COMMIT;
                end

                if (state[COMMIT]) begin
                    write_commit <= 1'b1;
                    state <= ONE << IDLE;
                end

                if (state[FLUSH]) begin
                    flush_count <= flush_count + 4'd1;
                    if (flush_count == FLUSH_CYCLES - 1) begin
                        state <= ONE << IDLE;
                    end
                end
            end

            if (stop_seen) begin
                write_tap <= 1'b0;
                write_delay <= 1'b0;
                write_commit <= 1'b0;
            end
        end
    end

    // amplitude, and its distance from the top for the shifters
    // The operand shifters take a copy of descent a cycle late, so that the copy sits by them; a
    // changes only in the check, five cycles or more before the next bank word reaches them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_descent <= 4'd0;
        end else begin
            shift_descent <= descent;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude <= 4'd0;
            descent <= 4'd0;
        end else if (start) begin
            amplitude <= AMPLITUDE_TOP;
            descent <= 4'd0;
        end else if (checking && shrink && (amplitude != 4'd0)) begin
            amplitude <= amplitude - 4'd1;
            descent <= descent + 4'd1;
        end
    end

    // the rings move only on ring_clock, so their flops need no hold path
    clock_gate u_ring_gate (
        .clk        (clk),
        .enable     (ring_shift),
        .test_enable(test_mode),
        .gated_clk  (ring_clock)
    );

    always @(posedge ring_clock or negedge rst_n) begin
        if (!rst_n) begin
            residual_real <= {RW*TAPS{1'b0}};
            residual_imag <= {RW*TAPS{1'b0}};
            diagonal <= {32*TAPS{1'b0}};
            solution_real <= {HW*TAPS{1'b0}};
            solution_imag <= {HW*TAPS{1'b0}};
        end else begin
            residual_real <= {load_residual ? wide_real : updated_real, residual_real[RW*TAPS-1:RW]};
            residual_imag <= {load_residual ? wide_imag : updated_imag, residual_imag[RW*TAPS-1:RW]};
            diagonal <= {load_diagonal ? loaded_diagonal : head_diagonal, diagonal[32*TAPS-1:32]};
            solution_real <= {loading ? {HW{1'b0}} : stepped_real, solution_real[HW*TAPS-1:HW]};
            solution_imag <= {loading ? {HW{1'b0}} : stepped_imag, solution_imag[HW*TAPS-1:HW]};
        end
    end

    // candidate and best stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh_valid <= 1'b0;
            fresh_index <= 4'd0;
            candidate_valid <= 1'b0;
            candidate_index <= 4'd0;
            candidate_magnitude_real <= {RW{1'b0}};
            candidate_magnitude_imag <= {RW{1'b0}};
            candidate_positive_real <= 1'b0;
            candidate_positive_imag <= 1'b0;
            candidate_threshold <= {SW{1'b0}};
        end else begin
            fresh_valid <= data_valid && (load_residual || state[PASS]) && !abandon;
            fresh_index <= ring_head;
            candidate_valid <= fresh_valid && !abandon;
            candidate_index <= fresh_index;
            candidate_magnitude_real <= magnitude_real;
            candidate_magnitude_imag <= magnitude_imag;
            candidate_positive_real <= !tail_real[RW-1] && (|tail_real);
            candidate_positive_imag <= !tail_imag[RW-1] && (|tail_imag);
            candidate_threshold <= placed_diagonal >>> descent;
        end
    end

    // the larger part of each element, the real part on a tie
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choice_valid <= 1'b0;
            choice_index <= 4'd0;
            choice_magnitude <= {RW{1'b0}};
            choice_imag <= 1'b0;
            choice_positive <= 1'b0;
            choice_threshold <= {SW{1'b0}};
        end else begin
            choice_valid <= candidate_valid && !abandon;
            choice_index <= candidate_index;
            choice_magnitude <= imag_larger ? candidate_magnitude_imag : candidate_magnitude_real;
            choice_imag <= imag_larger;
            choice_positive <= imag_larger ? candidate_positive_imag : candidate_positive_real;
            choice_threshold <= candidate_threshold;
        end
    end

    // best so far, and the step taken from it in the cycle that leaves the check
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_magnitude <= {RW{1'b0}};
            take_pending <= 1'b0;
            settled <= 1'b1;
            taken_index <= 4'd0;
            taken_imag <= 1'b0;
            taken_positive <= 1'b0;
            taken_threshold <= {SW{1'b0}};
            taken_shrink <= 1'b0;
            best_index <= 4'd0;
            best_imag <= 1'b0;
            best_positive <= 1'b0;
            best_threshold <= {SW{1'b0}};
            step_index <= 4'd0;
            step_imag <= 1'b0;
            step_positive <= 1'b0;
            solution_step <= {HW{1'b0}};
        end else begin
            if (choice_valid && take) begin
                best_magnitude <= choice_magnitude;
            end
            take_pending <= choice_valid && take;
            settled <= !(choice_valid && take);
            taken_index <= choice_index;
            taken_imag <= choice_imag;
            taken_positive <= choice_positive;
            taken_threshold <= choice_threshold;
            taken_shrink <= choice_shrink;
            if (take_pending) begin
                best_index <= taken_index;
                best_imag <= taken_imag;
                best_positive <= taken_positive;
            end
            if (checking) begin
                best_threshold <= {winner_threshold[SW-1], winner_threshold[SW-1:1]};
                step_index <= winner_index;
                step_imag <= winner_imag;
                step_positive <= winner_positive;
                solution_step <= winner_positive ? {{(HW-1){1'b0}}, 1'b1} << amplitude : {HW{1'b1}} << amplitude;
            end else if (take_pending) begin
                best_threshold <= taken_threshold;
            end
        end
    end

    assign branch = current;
    assign track_cancel = abandon_pending;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_release
            assign released[g] = state[IDLE] || (current != g);
        end
    endgenerate

endmodule
