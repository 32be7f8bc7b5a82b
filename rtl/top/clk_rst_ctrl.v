`include "tnc_defines.vh"

module clk_rst_ctrl #(
    parameter TAPS = `TNC_TAPS
) (
    input             clk_dsp,
    input             clk_ring,
    input             rst_n,
    input             test_mode,
    output            rst_dsp_n,
    output            rst_ring_n,

    input      [3:0]  run_request,
    input      [1:0]  updates_code,
    input      [3:0]  branch_ready,
    input      [3:0]  branch_stopped,
    input      [3:0]  solver_released,

    output     [3:0]  branch_clock,
    output     [3:0]  branch_reset_n,
    output     [3:0]  branch_run,
    output reg [7:0]  branch_updates,
    output     [3:0]  branch_active,
    output     [3:0]  state_running,
    output     [3:0]  state_stopped,

    output            restore_read,
    output reg [1:0]  restore_branch,
    output     [3:0]  restore_index,
    input             restore_grant,
    input             restore_valid,
    input      [31:0] restore_tap,
    input      [35:0] committed_delay_flat,
    input      [31:0] committed_mu_flat,

    output reg        restore_tap_write,
    output reg [3:0]  restore_tap_index,
    output reg [31:0] restore_tap_data,
    output reg        restore_delay_write,
    output reg [8:0]  restore_delay_int,
    output reg [7:0]  restore_delay_mu,
    output reg        restore_commit,
    output reg [3:0]  restore_select
);

    localparam [4:0] HOLD_LAST = 5'd30;

    localparam [2:0] STOPPED = 3'd0;
    localparam [2:0] HOLD = 3'd1;
    localparam [2:0] WAIT_READY = 3'd2;
    localparam [2:0] RESTORE = 3'd3;
    localparam [2:0] RUNNING = 3'd4;
    localparam [2:0] STOPPING = 3'd5;

    localparam [2:0] ENGINE_IDLE = 3'd0;
    localparam [2:0] ENGINE_TAPS = 3'd1;
    localparam [2:0] ENGINE_DELAY = 3'd2;
    localparam [2:0] ENGINE_COMMIT = 3'd3;
    localparam [2:0] ENGINE_FINISH = 3'd4;

    localparam [3:0] LAST_TAP = TAPS - 1;
    localparam [3:0] TAPS_COUNT = TAPS;

    // top domain resets
    reset_sync u_dsp_reset (
        .clk       (clk_dsp),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_sync(rst_dsp_n)
    );

    reset_sync u_ring_reset (
        .clk       (clk_ring),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_sync(rst_ring_n)
    );

    // restore engine, one branch at a time
    reg  [2:0] engine_state;
    reg  [3:0] issue_index;
    reg  [3:0] receive_index;
    wire [3:0] restore_waiting;
    reg  [1:0] restore_pick;
    wire [3:0] restore_finished;

    integer b;
    integer pick;

    always @* begin
        restore_pick = 2'd0;
        for (b = 3; b >= 0; b = b - 1) begin
            if (restore_waiting[b]) begin
                restore_pick = b[1:0];
            end
        end
    end

    assign restore_read = (engine_state == ENGINE_TAPS) && (issue_index < TAPS_COUNT);
    assign restore_index = issue_index;

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            engine_state <= ENGINE_IDLE;
            restore_branch <= 2'd0;
            restore_select <= 4'd0;
            issue_index <= 4'd0;
            receive_index <= 4'd0;
            branch_updates <= 8'd0;
            restore_tap_write <= 1'b0;
            restore_tap_index <= 4'd0;
            restore_tap_data <= 32'd0;
            restore_delay_write <= 1'b0;
            restore_delay_int <= 9'd0;
            restore_delay_mu <= 8'd0;
            restore_commit <= 1'b0;
        end else begin
            restore_tap_write <= 1'b0;
            restore_delay_write <= 1'b0;
            restore_commit <= 1'b0;
            case (engine_state)
                ENGINE_IDLE: begin
                    if (|restore_waiting) begin
                        engine_state <= ENGINE_TAPS;
                        restore_branch <= restore_pick;
                        restore_select <= 4'd1 << restore_pick;
                        issue_index <= 4'd0;
                        receive_index <= 4'd0;
                        // a constant part-select per branch: Yosys writes a variable base on the
                        // left-hand side as a select that Verilator reads at base 0
                        for (pick = 0; pick < 4; pick = pick + 1) begin
                            if (restore_pick == pick[1:0]) begin
                                branch_updates[2*pick +: 2] <= updates_code;
                            end
                        end
                    end
                end

                ENGINE_TAPS: begin
                    if (restore_read && restore_grant) begin
                        issue_index <= issue_index + 4'd1;
                    end
                    if (restore_valid) begin
                        restore_tap_write <= 1'b1;
                        restore_tap_index <= receive_index;
                        restore_tap_data <= restore_tap;
                        receive_index <= receive_index + 4'd1;
                        if (receive_index == LAST_TAP) begin
                            engine_state <= ENGINE_DELAY;
                        end
                    end
                end

                ENGINE_DELAY: begin
                    restore_delay_write <= 1'b1;
                    restore_delay_int <= committed_delay_flat[9*restore_branch +: 9];
                    restore_delay_mu <= committed_mu_flat[8*restore_branch +: 8];
                    engine_state <= ENGINE_COMMIT;
                end

                ENGINE_COMMIT: begin
                    restore_commit <= 1'b1;
                    engine_state <= ENGINE_FINISH;
                end

                ENGINE_FINISH: begin
                    engine_state <= ENGINE_IDLE;
                    restore_select <= 4'd0;
                end

                default: begin
                    engine_state <= ENGINE_IDLE;
                end
            endcase
        end
    end

    // branch sequences
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_branch
            reg [2:0] state;
            reg [4:0] hold_count;
            reg       gate_enable;
            reg       hold_released;
            reg       stopped_seen_low;
            reg       run;

            assign restore_finished[g] = (engine_state == ENGINE_FINISH) && (restore_branch == g);

            assign restore_waiting[g] = (state == RESTORE) && !((engine_state != ENGINE_IDLE) && (restore_branch == g));

            always @(posedge clk_dsp or negedge rst_dsp_n) begin
                if (!rst_dsp_n) begin
                    state <= STOPPED;
                    hold_count <= 5'd0;
                    gate_enable <= 1'b0;
                    hold_released <= 1'b0;
                    stopped_seen_low <= 1'b0;
                    run <= 1'b0;
                end else begin
                    case (state)
                        STOPPED: begin
                            if (run_request[g]) begin
                                state <= HOLD;
                                gate_enable <= 1'b1;
                                hold_count <= 5'd0;
                            end
                        end

                        // a stop before ready aborts the wake with nothing restored
                        HOLD: begin
                            hold_count <= hold_count + 5'd1;
                            if (!run_request[g]) begin
                                gate_enable <= 1'b0;
                                state <= STOPPED;
                            end else if (hold_count == HOLD_LAST) begin
                                hold_released <= 1'b1;
                                state <= WAIT_READY;
                            end
                        end

                        WAIT_READY: begin
                            if (!run_request[g]) begin
                                gate_enable <= 1'b0;
                                hold_released <= 1'b0;
                                state <= STOPPED;
                            end else if (branch_ready[g]) begin
                                state <= RESTORE;
                            end
                        end

                        RESTORE: begin
                            if (restore_finished[g]) begin
                                run <= 1'b1;
                                stopped_seen_low <= 1'b0;
                                state <= RUNNING;
                            end
                        end

                        RUNNING: begin
                            if (!branch_stopped[g]) begin
                                stopped_seen_low <= 1'b1;
                            end
                            if (!run_request[g]) begin
                                run <= 1'b0;
                                state <= STOPPING;
                            end
                        end

                        STOPPING: begin
                            // a stopped flag left over from before run rose is not a finished drain
                            if (!branch_stopped[g]) begin
                                stopped_seen_low <= 1'b1;
                            end
                            if (stopped_seen_low && branch_stopped[g] && solver_released[g]) begin
                                gate_enable <= 1'b0;
                                hold_released <= 1'b0;
                                state <= STOPPED;
                            end
                        end

                        default: begin
                            state <= STOPPED;
                        end
                    endcase
                end
            end

            // the enable flop drives the gate directly and is placed beside it
            clock_gate u_root_gate (
                .clk        (clk_dsp),
                .enable     (gate_enable),
                .test_enable(test_mode),
                .gated_clk  (branch_clock[g])
            );

            // in test mode the branch reset follows the pin alone
            assign branch_reset_n[g] = rst_n & (hold_released | test_mode);

            assign branch_run[g] = run;
            assign branch_active[g] = (state == RUNNING) && run_request[g];
            assign state_running[g] = (state == RUNNING);
            assign state_stopped[g] = (state == STOPPED);
        end
    endgenerate

endmodule
