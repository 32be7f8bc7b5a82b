`include "tnc_defines.vh"

module tap_store #(
    parameter TAPS = `TNC_TAPS
) (
    input             clk,
    input             rst_n,
    input             test_mode,

    input      [1:0]  solve_branch,
    input             solve_tap_write,
    input      [31:0] solve_tap_data,
    input             solve_delay_write,
    input      [8:0]  solve_delay_int,
    input      [7:0]  solve_delay_mu,
    input             solve_commit,
    input      [3:0]  block_closed,
    input      [3:0]  branch_stopped,

    input             ring_read,
    input             ring_tap_write,
    input             ring_delay_write,
    input      [1:0]  ring_branch,
    input      [3:0]  ring_index,
    input      [31:0] ring_tap_data,
    input      [8:0]  ring_delay_int,
    input      [7:0]  ring_delay_mu,

    input             restore_read,
    input      [1:0]  restore_branch,
    input      [3:0]  restore_index,
    output            restore_grant,
    output reg        restore_valid,

    output reg [31:0] read_data,
    output     [35:0] committed_delay_flat,
    output     [31:0] committed_mu_flat,
    output     [63:0] blocks_flat
);

    localparam WORDS = 4 * TAPS;
    localparam [8:0] RESET_DELAY = 9'd5;
    localparam [3:0] LAST_TAP = TAPS - 1;
    localparam [3:0] TAPS_COUNT = TAPS;

    wire [32*WORDS-1:0] committed_taps;
    reg  [35:0]         committed_delay;
    reg  [31:0]         committed_mu;
    reg  [35:0]         pending_delay;
    reg  [31:0]         pending_mu;
    reg  [3:0]          pending_valid;
    reg  [63:0]         blocks;

    reg  [3:0]          turning;
    reg  [3:0]          turning_pending;
    reg  [15:0]         turn_count;
    reg  [3:0]          write_index;
    reg  [31:0]         write_data;

    integer b;
    integer j;

    // pending goes live at the branch's next block boundary
    wire [3:0] transfer = block_closed & pending_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committed_delay <= {4{RESET_DELAY}};
            committed_mu <= 32'd0;
            blocks <= 64'd0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                if (transfer[b]) begin
                    committed_delay[9*b +: 9] <= pending_delay[9*b +: 9];
                    committed_mu[8*b +: 8] <= pending_mu[8*b +: 8];
                    blocks[16*b +: 16] <= blocks[16*b +: 16] + 16'd1;
                end else if (ring_delay_write && ring_branch == b[1:0]) begin
                    committed_delay[9*b +: 9] <= ring_delay_int;
                    committed_mu[8*b +: 8] <= ring_delay_mu;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_delay <= 36'd0;
            pending_mu <= 32'd0;
            pending_valid <= 4'd0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                if (branch_stopped[b] || transfer[b]) begin
                    pending_valid[b] <= 1'b0;
                end else if (solve_commit && solve_branch == b[1:0]) begin
                    pending_valid[b] <= 1'b1;
                end
                if (solve_delay_write && solve_branch == b[1:0]) begin
                    pending_delay[9*b +: 9] <= solve_delay_int;
                    pending_mu[8*b +: 8] <= solve_delay_mu;
                end
            end
        end
    end

    // a transfer turns the committed ring once and feeds it from pending, and a ring write turns it once and replaces one word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turning <= 4'd0;
            turning_pending <= 4'd0;
            turn_count <= 16'd0;
            write_index <= 4'd0;
            write_data <= 32'd0;
        end else begin
            if (ring_tap_write) begin
                write_index <= ring_index;
                write_data <= ring_tap_data;
            end
            for (b = 0; b < 4; b = b + 1) begin
                if (transfer[b] || (ring_tap_write && ring_branch == b[1:0])) begin
                    turning[b] <= 1'b1;
                    turning_pending[b] <= transfer[b];
                    turn_count[4*b +: 4] <= 4'd0;
                end else if (turning[b]) begin
                    turn_count[4*b +: 4] <= turn_count[4*b +: 4] + 4'd1;
                    if (turn_count[4*b +: 4] == LAST_TAP) begin
                        turning[b] <= 1'b0;
                    end
                end
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_branch
            reg  [32*TAPS-1:0] pending;
            reg  [32*TAPS-1:0] committed;
            wire               pending_clock;
            wire               committed_clock;
            wire [3:0]         count = turn_count[4*g +: 4];
            wire [31:0]        committed_tail = turning_pending[g] ? pending[31:0] :
                                                (count == write_index) ? write_data : committed[31:0];

            // the solver writes taps 0 to TAPS-1 in order, so pending fills as a shift register
            clock_gate u_pending_gate (
                .clk        (clk),
                .enable     ((solve_tap_write && (solve_branch == g)) || (turning[g] && turning_pending[g])),
                .test_enable(test_mode),
                .gated_clk  (pending_clock)
            );

            always @(posedge pending_clock or negedge rst_n) begin
                if (!rst_n) begin
                    pending <= {32*TAPS{1'b0}};
                end else begin
                    pending <= {solve_tap_data, pending[32*TAPS-1:32]};
                end
            end

            clock_gate u_committed_gate (
                .clk        (clk),
                .enable     (turning[g]),
                .test_enable(test_mode),
                .gated_clk  (committed_clock)
            );

            always @(posedge committed_clock or negedge rst_n) begin
                if (!rst_n) begin
                    committed <= {32*TAPS{1'b0}};
                end else begin
                    committed <= {committed_tail, committed[32*TAPS-1:32]};
                end
            end

            assign committed_taps[32*TAPS*g +: 32*TAPS] = committed;
        end
    endgenerate

    // ring accesses take the read port first
    wire [1:0] request_branch = ring_read ? ring_branch : restore_branch;
    wire [3:0] request_index = ring_read ? ring_index : restore_index;

    // the read selects its word one cycle ahead, so it takes the turn count each ring will hold then
    reg  [15:0] next_count;

    always @* begin
        for (b = 0; b < 4; b = b + 1) begin
            if (transfer[b] || (ring_tap_write && ring_branch == b[1:0])) begin
                next_count[4*b +: 4] = 4'd0;
            end else if (turning[b] && turn_count[4*b +: 4] != LAST_TAP) begin
                next_count[4*b +: 4] = turn_count[4*b +: 4] + 4'd1;
            end else begin
                next_count[4*b +: 4] = 4'd0;
            end
        end
    end

    // word j of a turning ring sits count places lower
    wire [3:0] request_count = next_count[4*request_branch +: 4];
    wire [3:0] request_position = (request_index >= request_count) ? request_index - request_count :
                                  request_index + TAPS_COUNT - request_count;

    reg         read_pending;
    reg         restore_pending;
    reg  [WORDS-1:0] word_select;
    reg  [31:0] read_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            restore_pending <= 1'b0;
            word_select <= {WORDS{1'b0}};
        end else begin
            read_pending <= ring_read || restore_read;
            restore_pending <= restore_read && !ring_read;
            // One select register for each word keeps each select's 32 loads beside its word. A
            // select for each branch and one for each position fanned out over the whole tap store
            // and bound the read at the top's slow corner.
            for (b = 0; b < 4; b = b + 1) begin
                for (j = 0; j < TAPS; j = j + 1) begin
                    word_select[TAPS*b+j] <= request_branch == b[1:0] && request_position == j[3:0];
                end
            end
        end
    end

    always @* begin
        read_word = 32'd0;
        for (b = 0; b < 4; b = b + 1) begin
            for (j = 0; j < TAPS; j = j + 1) begin
                read_word = read_word | (committed_taps[32*(TAPS*b+j) +: 32] & {32{word_select[TAPS*b+j]}});
            end
        end
    end

    assign restore_grant = !ring_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 32'd0;
            restore_valid <= 1'b0;
        end else begin
            restore_valid <= restore_pending;
            if (read_pending) begin
                read_data <= read_word;
            end
        end
    end

    assign committed_delay_flat = committed_delay;
    assign committed_mu_flat = committed_mu;
    assign blocks_flat = blocks;

endmodule
