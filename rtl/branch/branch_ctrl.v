`include "tnc_defines.vh"

module branch_ctrl #(
    parameter TAPS = `TNC_TAPS
) (
    input             clk_dsp,
    input             clk_aux,
    input             rst_n,
    input             test_mode,
    output            rst_dsp_n,
    output            rst_aux_n,
    output reg        ready,
    input             run,
    input             rx_valid,
    input      [1:0]  cfg_updates,
    input             tap_commit,
    input             dly_load,
    input      [8:0]  dly_int,
    input      [7:0]  dly_mu,
    input             units_busy,
    output reg        stopped,
    output            start,
    output            accept,
    output reg [4:0]  phase,
    output reg        shadow_slot,
    output reg        switch_slot,
    output            commit_taps,
    output reg        update_start,
    output reg        update_first,
    output reg [16:0] delay_active,
    output reg [16:0] delay_next,
    output            block_close,
    output reg        active_bank
);

    localparam [4:0] IDLE = 5'd16;

    reg        aux_released;
    wire       aux_released_dsp;
    reg        run_seen;
    reg [1:0]  updates_code;
    reg [11:0] position;
    reg        commit_pending;
    reg        armed;
    reg [16:0] delay_pending;

    // reset release of both domains
    reset_sync u_dsp_reset_sync (
        .clk       (clk_dsp),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_sync(rst_dsp_n)
    );

    // eight stages, so at least eight clk_aux edges pass under reset before the aux release
    // even when clk_aux starts only after the hold has ended
    reset_sync #(
        .STAGES(8)
    ) u_aux_reset_sync (
        .clk       (clk_aux),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_sync(rst_aux_n)
    );

    always @(posedge clk_aux or negedge rst_aux_n) begin
        if (!rst_aux_n) begin
            aux_released <= 1'b0;
        end else begin
            aux_released <= 1'b1;
        end
    end

    sync_2ff #(
        .WIDTH(1)
    ) u_aux_release_sync (
        .clk  (clk_dsp),
        .rst_n(rst_dsp_n),
        .d    (aux_released),
        .q    (aux_released_dsp)
    );

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            ready <= 1'b0;
        end else if (aux_released_dsp) begin
            ready <= 1'b1;
        end
    end

    // sample acceptance and slot phase
    assign start = run & ~run_seen;
    assign accept = run & rx_valid;

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            run_seen <= 1'b0;
            phase <= IDLE;
        end else begin
            run_seen <= run;
            if (accept) begin
                phase <= 5'd1;
            end else if (phase != IDLE) begin
                phase <= phase + 5'd1;
            end
        end
    end

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            stopped <= 1'b1;
        end else begin
            stopped <= ~run & ~units_busy & (phase == IDLE);
        end
    end

    // block position; a start in the same cycle as the first sample counts that sample as position 0
    wire [11:0] block_last = (12'd512 << updates_code) - 12'd1;
    wire [11:0] position_base = start ? 12'd0 : position;
    wire        block_end = position_base == block_last;
    wire        arm_point = position_base == block_last - 12'd15;
    wire        shadow_point = position_base >= block_last - (TAPS - 1) && position_base < block_last;

    assign block_close = accept & block_end;

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            updates_code <= 2'd0;
            position <= 12'd0;
        end else begin
            if (start) begin
                updates_code <= cfg_updates;
            end
            if (accept) begin
                position <= block_end ? 12'd0 : position_base + 12'd1;
            end else if (start) begin
                position <= 12'd0;
            end
        end
    end

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            shadow_slot <= 1'b0;
            switch_slot <= 1'b0;
            update_start <= 1'b0;
            update_first <= 1'b0;
        end else begin
            update_start <= accept && position_base[3:0] == 4'd0;
            if (accept) begin
                shadow_slot <= armed & shadow_point;
                switch_slot <= armed & block_end;
                update_first <= position_base == 12'd0;
            end
        end
    end

    // commit: at once while stopped, else armed when the last 16 samples of the block begin
    wire commit_running = tap_commit & run;
    wire commit_stopped = tap_commit & ~run;
    wire commit_now = commit_pending | commit_running;

    // the switching slot copies the shadow taps in phase 1, after the last use of the old ones
    assign commit_taps = commit_stopped | (phase == 5'd1 && switch_slot);

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            commit_pending <= 1'b0;
            armed <= 1'b0;
        end else if (start) begin
            commit_pending <= commit_running;
            armed <= 1'b0;
        end else if (accept && arm_point) begin
            commit_pending <= 1'b0;
            armed <= commit_now;
        end else begin
            if (commit_running) begin
                commit_pending <= 1'b1;
            end
            if (accept && block_end) begin
                armed <= 1'b0;
            end
        end
    end

    // delays as {integer, mu}
    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            delay_pending <= 17'd0;
            delay_next <= 17'd0;
            delay_active <= 17'd0;
        end else begin
            if (dly_load) begin
                delay_pending <= {dly_int, dly_mu};
            end
            if (accept && arm_point && commit_now) begin
                delay_next <= delay_pending;
            end
            if (commit_stopped) begin
                delay_active <= delay_pending;
            end else if (accept && block_end && armed) begin
                delay_active <= delay_next;
            end
        end
    end

    // bank swap at the last sample of a block
    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            active_bank <= 1'b0;
        end else if (block_close) begin
            active_bank <= ~active_bank;
        end
    end

    // a commit inside the last 16 samples of a block is held over to the next block
    always @(posedge clk_dsp) begin
        if (commit_running && !start) begin
            assert (position_base <= block_last - 12'd15);
        end
    end

    // reset hold check at the rise of ready; each domain counts its own clock edges under its own
    // reset and holds the count after the release, so the aux count is stable when the dsp domain reads it
    reg       dsp_reset_seen;
    reg [3:0] dsp_reset_edges;
    reg       aux_reset_seen;
    reg [3:0] aux_reset_edges;

    always @(posedge clk_dsp) begin
        dsp_reset_seen <= ~rst_dsp_n;
        if (!rst_dsp_n) begin
            if (dsp_reset_seen) begin
                dsp_reset_edges <= dsp_reset_edges + {3'd0, dsp_reset_edges != 4'd15};
            end else begin
                dsp_reset_edges <= 4'd1;
            end
        end
        if (aux_released_dsp && !ready) begin
            assert (dsp_reset_edges >= 4'd8 && aux_reset_edges >= 4'd8);
        end
    end

    always @(posedge clk_aux) begin
        aux_reset_seen <= ~rst_aux_n;
        if (!rst_aux_n) begin
            if (aux_reset_seen) begin
                aux_reset_edges <= aux_reset_edges + {3'd0, aux_reset_edges != 4'd15};
            end else begin
                aux_reset_edges <= 4'd1;
            end
        end
    end

endmodule
