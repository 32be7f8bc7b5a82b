`include "tnc_defines.vh"

module tnc_branch #(
    parameter TAPS = `TNC_TAPS
) (
    input             clk_dsp,
    input             clk_aux,
    input             rst_n,
    input      [31:0] aux_data,
    input             aux_valid,
    input      [31:0] rx_data,
    input             rx_valid,
    output     [31:0] cor_data,
    output            cor_valid,
    input             run,
    output reg        stopped,
    output reg        ready,
    input      [1:0]  cfg_updates,
    output reg        sol_block,
    output reg [8:0]  sol_delay,
    output reg [7:0]  sol_mu,
    input             sol_rd_en,
    input      [7:0]  sol_rd_addr,
    output reg [63:0] sol_rd_data,
    input             tap_we,
    input      [3:0]  tap_index,
    input      [31:0] tap_data,
    input             tap_commit,
    input      [8:0]  dly_int,
    input      [7:0]  dly_mu,
    input             dly_load,
    output reg        sts_late,
    output reg        sts_overflow,
    input             test_mode,
    input             scan_en,
    input      [1:0]  scan_in,
    output     [1:0]  scan_out
);

    wire rst_dsp_n;
    wire rst_aux_n;

    reg  [31:0] aux_data_port;
    reg         aux_valid_port;
    reg  [31:0] rx_data_port;
    reg         rx_valid_port;
    reg         run_port;
    reg  [1:0]  cfg_updates_port;
    reg         sol_rd_en_port;
    reg  [7:0]  sol_rd_addr_port;
    reg         tap_we_port;
    reg  [3:0]  tap_index_port;
    reg  [31:0] tap_data_port;
    reg         tap_commit_port;
    reg  [8:0]  dly_int_port;
    reg  [7:0]  dly_mu_port;
    reg         dly_load_port;

    wire              ready_dsp;
    wire              stopped_dsp;
    wire              start;
    wire              accept;
    wire [4:0]        phase;
    wire              shadow_slot;
    wire              switch_slot;
    wire              commit_taps;
    wire              update_start;
    wire              update_first;
    wire [16:0]       delay_active;
    wire [16:0]       delay_next;
    wire              block_close;
    wire              active_bank;
    wire              fifo_valid;
    wire [31:0]       fifo_data;
    wire              fifo_pop;
    wire              overflow;
    wire              sample_valid;
    wire              sample_last;
    wire              sample_shadow;
    wire [31:0]       sample_data;
    wire              late;
    wire              x_valid;
    wire              x_shadow;
    wire [31:0]       x_data;
    wire              farrow_busy;
    wire [32*TAPS-1:0] regressor;
    wire [47:0]       estimate;
    wire              fir_busy;
    wire [31:0]       main_sample;
    wire              cancel_busy;
    wire              bank_enable;
    wire              bank_write;
    wire [7:0]        bank_address;
    wire [63:0]       bank_write_data;
    wire [63:0]       bank_read_data;
    wire              engine_busy;
    wire              solver_valid;
    wire [63:0]       solver_data;

    // input registers
    always @(posedge clk_aux or negedge rst_aux_n) begin
        if (!rst_aux_n) begin
            aux_data_port <= 32'd0;
            aux_valid_port <= 1'b0;
        end else begin
            aux_data_port <= aux_data;
            aux_valid_port <= aux_valid;
        end
    end

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            rx_data_port <= 32'd0;
            rx_valid_port <= 1'b0;
            run_port <= 1'b0;
            cfg_updates_port <= 2'd0;
            sol_rd_en_port <= 1'b0;
            sol_rd_addr_port <= 8'd0;
            tap_we_port <= 1'b0;
            tap_index_port <= 4'd0;
            tap_data_port <= 32'd0;
            tap_commit_port <= 1'b0;
            dly_int_port <= 9'd0;
            dly_mu_port <= 8'd0;
            dly_load_port <= 1'b0;
        end else begin
            rx_data_port <= rx_data;
            rx_valid_port <= rx_valid;
            run_port <= run;
            cfg_updates_port <= cfg_updates;
            sol_rd_en_port <= sol_rd_en;
            sol_rd_addr_port <= sol_rd_addr;
            tap_we_port <= tap_we;
            tap_index_port <= tap_index;
            tap_data_port <= tap_data;
            tap_commit_port <= tap_commit;
            dly_int_port <= dly_int;
            dly_mu_port <= dly_mu;
            dly_load_port <= dly_load;
        end
    end

    branch_ctrl u_branch_ctrl (
        .clk_dsp      (clk_dsp),
        .clk_aux      (clk_aux),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .rst_dsp_n    (rst_dsp_n),
        .rst_aux_n    (rst_aux_n),
        .ready        (ready_dsp),
        .run          (run_port),
        .rx_valid     (rx_valid_port),
        .cfg_updates  (cfg_updates_port),
        .tap_commit   (tap_commit_port),
        .dly_load     (dly_load_port),
        .dly_int      (dly_int_port),
        .dly_mu       (dly_mu_port),
        .units_busy   (farrow_busy | fir_busy | cancel_busy | engine_busy),
        .stopped      (stopped_dsp),
        .start        (start),
        .accept       (accept),
        .phase        (phase),
        .shadow_slot  (shadow_slot),
        .switch_slot  (switch_slot),
        .commit_taps  (commit_taps),
        .update_start (update_start),
        .update_first (update_first),
        .delay_active (delay_active),
        .delay_next   (delay_next),
        .block_close  (block_close),
        .active_bank  (active_bank)
    );

    aux_fifo u_aux_fifo (
        .clk_aux    (clk_aux),
        .rst_aux_n  (rst_aux_n),
        .write_valid(aux_valid_port),
        .write_data (aux_data_port),
        .clk_dsp    (clk_dsp),
        .rst_dsp_n  (rst_dsp_n),
        .read_enable(fifo_pop),
        .read_valid (fifo_valid),
        .read_data  (fifo_data),
        .overflow   (overflow)
    );

    align_buffer u_align_buffer (
        .clk          (clk_dsp),
        .rst_n        (rst_dsp_n),
        .run          (run_port),
        .start        (start),
        .accept       (accept),
        .phase        (phase),
        .shadow_slot  (shadow_slot),
        .delay_active (delay_active[16:8]),
        .delay_next   (delay_next[16:8]),
        .fifo_valid   (fifo_valid),
        .fifo_data    (fifo_data),
        .fifo_pop     (fifo_pop),
        .sample_valid (sample_valid),
        .sample_last  (sample_last),
        .sample_shadow(sample_shadow),
        .sample_data  (sample_data),
        .late         (late)
    );

    farrow_delay u_farrow_delay (
        .clk          (clk_dsp),
        .rst_n        (rst_dsp_n),
        .sample_valid (sample_valid),
        .sample_last  (sample_last),
        .sample_shadow(sample_shadow),
        .sample_data  (sample_data),
        .mu_active    (delay_active[7:0]),
        .mu_next      (delay_next[7:0]),
        .x_valid      (x_valid),
        .x_shadow     (x_shadow),
        .x_data       (x_data),
        .busy         (farrow_busy)
    );

    fir_mac u_fir_mac (
        .clk        (clk_dsp),
        .rst_n      (rst_dsp_n),
        .start      (start),
        .phase      (phase),
        .switch_slot(switch_slot),
        .commit_taps(commit_taps),
        .tap_write  (tap_we_port),
        .tap_index  (tap_index_port),
        .tap_data   (tap_data_port),
        .x_valid    (x_valid),
        .x_shadow   (x_shadow),
        .x_data     (x_data),
        .regressor  (regressor),
        .estimate   (estimate),
        .busy       (fir_busy)
    );

    cancel_out u_cancel_out (
        .clk        (clk_dsp),
        .rst_n      (rst_dsp_n),
        .accept     (accept),
        .rx_data    (rx_data_port),
        .estimate   (estimate),
        .main_sample(main_sample),
        .cor_valid  (cor_valid),
        .cor_data   (cor_data),
        .busy       (cancel_busy)
    );

    cov_engine u_cov_engine (
        .clk            (clk_dsp),
        .rst_n          (rst_dsp_n),
        .update_start   (update_start),
        .update_first   (update_first),
        .regressor      (regressor),
        .main_sample    (main_sample),
        .bank_enable    (bank_enable),
        .bank_write     (bank_write),
        .bank_address   (bank_address),
        .bank_write_data(bank_write_data),
        .bank_read_data (bank_read_data),
        .busy           (engine_busy)
    );

    cov_banks u_cov_banks (
        .clk              (clk_dsp),
        .rst_n            (rst_dsp_n),
        .active_bank      (active_bank),
        .engine_enable    (bank_enable),
        .engine_write     (bank_write),
        .engine_address   (bank_address),
        .engine_write_data(bank_write_data),
        .engine_read_data (bank_read_data),
        .solver_enable    (sol_rd_en_port),
        .solver_address   (sol_rd_addr_port),
        .solver_valid     (solver_valid),
        .solver_data      (solver_data)
    );

    // output registers
    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            stopped <= 1'b1;
            ready <= 1'b0;
            sol_block <= 1'b0;
            sol_delay <= 9'd0;
            sol_mu <= 8'd0;
            sol_rd_data <= 64'd0;
            sts_late <= 1'b0;
            sts_overflow <= 1'b0;
        end else begin
            stopped <= stopped_dsp;
            ready <= ready_dsp;
            sol_block <= block_close;
            if (block_close) begin
                sol_delay <= delay_active[16:8];
                sol_mu <= delay_active[7:0];
            end
            if (solver_valid) begin
                sol_rd_data <= solver_data;
            end
            sts_late <= late;
            sts_overflow <= overflow;
        end
    end

    // scan chains are stitched after synthesis
    assign scan_out = 2'b00;

endmodule
