module plumet_tnc (
    input         clk_dsp,
    input         clk_ring,
    input         rst_n,

    input  [7:0]  ring_in,
    input         ring_in_frame,
    output [7:0]  ring_out,
    output        ring_out_frame,

    input         test_mode,
    input         scan_en,
    input  [13:0] scan_in,
    output [13:0] scan_out,

    input         clk_aux0,
    input         clk_aux1,
    input         clk_aux2,
    input         clk_aux3,
    input  [31:0] aux0_data,
    input  [31:0] aux1_data,
    input  [31:0] aux2_data,
    input  [31:0] aux3_data,
    input         aux0_valid,
    input         aux1_valid,
    input         aux2_valid,
    input         aux3_valid,

    input  [31:0] rx0_data,
    input  [31:0] rx1_data,
    input  [31:0] rx2_data,
    input  [31:0] rx3_data,
    input         rx0_valid,
    input         rx1_valid,
    input         rx2_valid,
    input         rx3_valid,

    output [31:0] cor0_data,
    output [31:0] cor1_data,
    output [31:0] cor2_data,
    output [31:0] cor3_data,
    output        cor0_valid,
    output        cor1_valid,
    output        cor2_valid,
    output        cor3_valid
);

    wire         rst_dsp_n;
    wire         rst_ring_n;

    wire [3:0]   branch_clock;
    wire [3:0]   branch_reset_n;
    wire [3:0]   branch_run;
    wire [7:0]   branch_updates;
    wire [3:0]   branch_active;
    wire [3:0]   state_running;
    wire [3:0]   state_stopped;

    wire [3:0]   branch_stopped;
    wire [3:0]   branch_ready;
    wire [3:0]   branch_block;
    wire [35:0]  branch_block_delay;
    wire [31:0]  branch_block_mu;
    wire [255:0] branch_read_data;
    wire [3:0]   branch_late;
    wire [3:0]   branch_overflow;

    wire         access;
    wire         access_write;
    wire [7:0]   access_address;
    wire [31:0]  access_write_data;
    wire         access_done;
    wire [31:0]  access_read_data;

    wire [3:0]   run_request;
    wire [1:0]   updates_code;
    wire         track_enable;
    wire [7:0]   track_step;

    wire         ring_tap_read;
    wire         ring_tap_write;
    wire         ring_delay_write;
    wire [1:0]   ring_branch;
    wire [3:0]   ring_index;
    wire [31:0]  ring_tap_data;
    wire [8:0]   ring_delay_int;
    wire [7:0]   ring_delay_mu;
    wire [31:0]  store_read_data;
    wire [35:0]  committed_delay;
    wire [31:0]  committed_mu;
    wire [63:0]  blocks;

    wire         restore_read;
    wire [1:0]   restore_branch;
    wire [3:0]   restore_index;
    wire         restore_grant;
    wire         restore_valid;
    wire         restore_tap_write;
    wire [3:0]   restore_tap_index;
    wire [31:0]  restore_tap_data;
    wire         restore_delay_write;
    wire [8:0]   restore_delay_int;
    wire [7:0]   restore_delay_mu;
    wire         restore_commit;
    wire [3:0]   restore_select;

    wire [1:0]   solve_branch;
    wire [3:0]   solver_released;
    wire         solve_read_enable;
    wire [7:0]   solve_read_address;
    wire         track_start;
    wire         track_cancel;
    wire [3:0]   track_tap_index;
    wire [31:0]  track_tap;
    wire         track_done;
    wire [3:0]   shift_index;
    wire [3:0]   align_index;
    wire         source_valid;
    wire [8:0]   tracked_delay;
    wire [7:0]   tracked_mu;
    wire         solve_tap_write;
    wire [3:0]   solve_tap_index;
    wire [31:0]  solve_tap_data;
    wire         solve_delay_write;
    wire [8:0]   solve_delay_int;
    wire [7:0]   solve_delay_mu;
    wire         solve_commit;

    clk_rst_ctrl u_clk_rst_ctrl (
        .clk_dsp             (clk_dsp),
        .clk_ring            (clk_ring),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .rst_dsp_n           (rst_dsp_n),
        .rst_ring_n          (rst_ring_n),
        .run_request         (run_request),
        .updates_code        (updates_code),
        .branch_ready        (branch_ready),
        .branch_stopped      (branch_stopped),
        .solver_released     (solver_released),
        .branch_clock        (branch_clock),
        .branch_reset_n      (branch_reset_n),
        .branch_run          (branch_run),
        .branch_updates      (branch_updates),
        .branch_active       (branch_active),
        .state_running       (state_running),
        .state_stopped       (state_stopped),
        .restore_read        (restore_read),
        .restore_branch      (restore_branch),
        .restore_index       (restore_index),
        .restore_grant       (restore_grant),
        .restore_valid       (restore_valid),
        .restore_tap         (store_read_data),
        .committed_delay_flat(committed_delay),
        .committed_mu_flat   (committed_mu),
        .restore_tap_write   (restore_tap_write),
        .restore_tap_index   (restore_tap_index),
        .restore_tap_data    (restore_tap_data),
        .restore_delay_write (restore_delay_write),
        .restore_delay_int   (restore_delay_int),
        .restore_delay_mu    (restore_delay_mu),
        .restore_commit      (restore_commit),
        .restore_select      (restore_select)
    );

    ring_node u_ring_node (
        .clk_ring         (clk_ring),
        .rst_ring_n       (rst_ring_n),
        .ring_in          (ring_in),
        .ring_in_frame    (ring_in_frame),
        .ring_out         (ring_out),
        .ring_out_frame   (ring_out_frame),
        .clk_dsp          (clk_dsp),
        .rst_dsp_n        (rst_dsp_n),
        .access           (access),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_write_data(access_write_data),
        .access_done      (access_done),
        .access_read_data (access_read_data)
    );

    tnc_regs u_tnc_regs (
        .clk                 (clk_dsp),
        .rst_n               (rst_dsp_n),
        .access              (access),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_write_data   (access_write_data),
        .access_done         (access_done),
        .access_read_data    (access_read_data),
        .run_request         (run_request),
        .updates_code        (updates_code),
        .track_enable        (track_enable),
        .track_step          (track_step),
        .state_running       (state_running),
        .state_stopped       (state_stopped),
        .branch_ready        (branch_ready),
        .late_pulse          (branch_late),
        .overflow_pulse      (branch_overflow),
        .tap_read            (ring_tap_read),
        .tap_write           (ring_tap_write),
        .delay_write         (ring_delay_write),
        .tap_branch          (ring_branch),
        .tap_index           (ring_index),
        .tap_write_data      (ring_tap_data),
        .delay_write_int     (ring_delay_int),
        .delay_write_mu      (ring_delay_mu),
        .tap_read_data       (store_read_data),
        .committed_delay_flat(committed_delay),
        .committed_mu_flat   (committed_mu),
        .blocks_flat         (blocks)
    );

    tap_store u_tap_store (
        .clk                 (clk_dsp),
        .rst_n               (rst_dsp_n),
        .test_mode           (test_mode),
        .solve_branch        (solve_branch),
        .solve_tap_write     (solve_tap_write),
        .solve_tap_data      (solve_tap_data),
        .solve_delay_write   (solve_delay_write),
        .solve_delay_int     (solve_delay_int),
        .solve_delay_mu      (solve_delay_mu),
        .solve_commit        (solve_commit),
        .block_closed        (branch_block),
        .branch_stopped      (state_stopped),
        .ring_read           (ring_tap_read),
        .ring_tap_write      (ring_tap_write),
        .ring_delay_write    (ring_delay_write),
        .ring_branch         (ring_branch),
        .ring_index          (ring_index),
        .ring_tap_data       (ring_tap_data),
        .ring_delay_int      (ring_delay_int),
        .ring_delay_mu       (ring_delay_mu),
        .restore_read        (restore_read),
        .restore_branch      (restore_branch),
        .restore_index       (restore_index),
        .restore_grant       (restore_grant),
        .restore_valid       (restore_valid),
        .read_data           (store_read_data),
        .committed_delay_flat(committed_delay),
        .committed_mu_flat   (committed_mu),
        .blocks_flat         (blocks)
    );

    dcd_solver u_dcd_solver (
        .clk            (clk_dsp),
        .rst_n          (rst_dsp_n),
        .test_mode      (test_mode),
        .block_closed   (branch_block),
        .branch_active  (branch_active),
        .branch         (solve_branch),
        .released       (solver_released),
        .read_enable    (solve_read_enable),
        .read_address   (solve_read_address),
        .read_data_flat (branch_read_data),
        .track_start    (track_start),
        .track_cancel   (track_cancel),
        .track_tap_index(track_tap_index),
        .track_tap      (track_tap),
        .track_done     (track_done),
        .align_index    (align_index),
        .shift_index    (shift_index),
        .source_valid   (source_valid),
        .tracked_delay  (tracked_delay),
        .tracked_mu     (tracked_mu),
        .write_tap      (solve_tap_write),
        .write_index    (solve_tap_index),
        .write_data     (solve_tap_data),
        .write_delay    (solve_delay_write),
        .write_delay_int(solve_delay_int),
        .write_delay_mu (solve_delay_mu),
        .write_commit   (solve_commit)
    );

    delay_tracker u_delay_tracker (
        .clk                 (clk_dsp),
        .rst_n               (rst_dsp_n),
        .start               (track_start),
        .cancel              (track_cancel),
        .branch              (solve_branch),
        .collected_delay_flat(branch_block_delay),
        .collected_mu_flat   (branch_block_mu),
        .committed_delay_flat(committed_delay),
        .committed_mu_flat   (committed_mu),
        .track_enable        (track_enable),
        .track_step          (track_step),
        .tap_index           (track_tap_index),
        .tap                 (track_tap),
        .done                (track_done),
        .delay_new           (tracked_delay),
        .mu_new              (tracked_mu),
        .shift_index         (shift_index),
        .source_valid        (source_valid),
        .align_index         (align_index)
    );

    // top side of the branch ports
    reg  [3:0]   run_port;
    reg  [7:0]   updates_port;
    reg  [3:0]   read_enable_port;
    reg  [31:0]  read_address_port;
    reg  [3:0]   tap_write_port;
    reg  [15:0]  tap_index_port;
    reg  [127:0] tap_data_port;
    reg  [3:0]   tap_commit_port;
    reg  [35:0]  delay_int_port;
    reg  [31:0]  delay_mu_port;
    reg  [3:0]   delay_load_port;

    reg  [3:0]   stopped_port;
    reg  [3:0]   ready_port;
    reg  [3:0]   block_port;
    reg  [35:0]  block_delay_port;
    reg  [31:0]  block_mu_port;
    reg  [255:0] read_data_port;
    reg  [3:0]   late_port;
    reg  [3:0]   overflow_port;

    wire [3:0]   stopped_out;
    wire [3:0]   ready_out;
    wire [3:0]   block_out;
    wire [35:0]  block_delay_out;
    wire [31:0]  block_mu_out;
    wire [255:0] read_data_out;
    wire [3:0]   late_out;
    wire [3:0]   overflow_out;

    integer b;

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            run_port <= 4'd0;
            updates_port <= 8'd0;
            read_enable_port <= 4'd0;
            read_address_port <= 32'd0;
            tap_write_port <= 4'd0;
            tap_index_port <= 16'd0;
            tap_data_port <= 128'd0;
            tap_commit_port <= 4'd0;
            delay_int_port <= 36'd0;
            delay_mu_port <= 32'd0;
            delay_load_port <= 4'd0;
        end else begin
            run_port <= branch_run;
            updates_port <= branch_updates;
            read_address_port <= {4{solve_read_address}};
            for (b = 0; b < 4; b = b + 1) begin
                read_enable_port[b] <= solve_read_enable && (solve_branch == b[1:0]);
                tap_write_port[b] <= (restore_tap_write && restore_select[b]) || (solve_tap_write && (solve_branch == b[1:0]));
                tap_commit_port[b] <= (restore_commit && restore_select[b]) || (solve_commit && (solve_branch == b[1:0]));
                delay_load_port[b] <= (restore_delay_write && restore_select[b]) || (solve_delay_write && (solve_branch == b[1:0]));

                // data ports follow their source, qualified by the strobes above
                if (restore_select[b]) begin
                    tap_index_port[4*b +: 4] <= restore_tap_index;
                    tap_data_port[32*b +: 32] <= restore_tap_data;
                    delay_int_port[9*b +: 9] <= restore_delay_int;
                    delay_mu_port[8*b +: 8] <= restore_delay_mu;
                end else begin
                    tap_index_port[4*b +: 4] <= solve_tap_index;
                    tap_data_port[32*b +: 32] <= solve_tap_data;
                    delay_int_port[9*b +: 9] <= solve_delay_int;
                    delay_mu_port[8*b +: 8] <= solve_delay_mu;
                end
            end
        end
    end

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            stopped_port <= 4'd0;
            ready_port <= 4'd0;
            block_port <= 4'd0;
            block_delay_port <= 36'd0;
            block_mu_port <= 32'd0;
            read_data_port <= 256'd0;
            late_port <= 4'd0;
            overflow_port <= 4'd0;
        end else begin
            stopped_port <= stopped_out;
            ready_port <= ready_out;
            block_port <= block_out;
            block_delay_port <= block_delay_out;
            block_mu_port <= block_mu_out;
            // only the solver's branch answers, so the solver merges the four words without a select
            for (b = 0; b < 4; b = b + 1) begin
                read_data_port[64*b +: 64] <= read_data_out[64*b +: 64] & {64{solve_branch == b[1:0]}};
            end
            late_port <= late_out;
            overflow_port <= overflow_out;
        end
    end

    assign branch_stopped = stopped_port;
    assign branch_ready = ready_port;
    assign branch_block = block_port;
    assign branch_block_delay = block_delay_port;
    assign branch_block_mu = block_mu_port;
    assign branch_read_data = read_data_port;
    assign branch_late = late_port;
    assign branch_overflow = overflow_port;

    // the aux port registers have no reset, because the branch aux domain stays in reset until they have been clocked
    reg  [31:0]  aux0_data_port;
    reg  [31:0]  aux1_data_port;
    reg  [31:0]  aux2_data_port;
    reg  [31:0]  aux3_data_port;
    reg          aux0_valid_port;
    reg          aux1_valid_port;
    reg          aux2_valid_port;
    reg          aux3_valid_port;

    always @(posedge clk_aux0) begin
        aux0_data_port <= aux0_data;
        aux0_valid_port <= aux0_valid;
    end

    always @(posedge clk_aux1) begin
        aux1_data_port <= aux1_data;
        aux1_valid_port <= aux1_valid;
    end

    always @(posedge clk_aux2) begin
        aux2_data_port <= aux2_data;
        aux2_valid_port <= aux2_valid;
    end

    always @(posedge clk_aux3) begin
        aux3_data_port <= aux3_data;
        aux3_valid_port <= aux3_valid;
    end

    // chains 8 to 13 of the top are stitched at scan insertion
    assign scan_out[13:8] = 6'd0;

    tnc_branch u_branch0 (
        .clk_dsp     (branch_clock[0]),
        .clk_aux     (clk_aux0),
        .rst_n       (branch_reset_n[0]),
        .aux_data    (aux0_data_port),
        .aux_valid   (aux0_valid_port),
        .rx_data     (rx0_data),
        .rx_valid    (rx0_valid),
        .cor_data    (cor0_data),
        .cor_valid   (cor0_valid),
        .run         (run_port[0]),
        .stopped     (stopped_out[0]),
        .ready       (ready_out[0]),
        .cfg_updates (updates_port[1:0]),
        .sol_block   (block_out[0]),
        .sol_delay   (block_delay_out[8:0]),
        .sol_mu      (block_mu_out[7:0]),
        .sol_rd_en   (read_enable_port[0]),
        .sol_rd_addr (read_address_port[7:0]),
        .sol_rd_data (read_data_out[63:0]),
        .tap_we      (tap_write_port[0]),
        .tap_index   (tap_index_port[3:0]),
        .tap_data    (tap_data_port[31:0]),
        .tap_commit  (tap_commit_port[0]),
        .dly_int     (delay_int_port[8:0]),
        .dly_mu      (delay_mu_port[7:0]),
        .dly_load    (delay_load_port[0]),
        .sts_late    (late_out[0]),
        .sts_overflow(overflow_out[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[1:0]),
        .scan_out    (scan_out[1:0])
    );

    tnc_branch u_branch1 (
        .clk_dsp     (branch_clock[1]),
        .clk_aux     (clk_aux1),
        .rst_n       (branch_reset_n[1]),
        .aux_data    (aux1_data_port),
        .aux_valid   (aux1_valid_port),
        .rx_data     (rx1_data),
        .rx_valid    (rx1_valid),
        .cor_data    (cor1_data),
        .cor_valid   (cor1_valid),
        .run         (run_port[1]),
        .stopped     (stopped_out[1]),
        .ready       (ready_out[1]),
        .cfg_updates (updates_port[3:2]),
        .sol_block   (block_out[1]),
        .sol_delay   (block_delay_out[17:9]),
        .sol_mu      (block_mu_out[15:8]),
        .sol_rd_en   (read_enable_port[1]),
        .sol_rd_addr (read_address_port[15:8]),
        .sol_rd_data (read_data_out[127:64]),
        .tap_we      (tap_write_port[1]),
        .tap_index   (tap_index_port[7:4]),
        .tap_data    (tap_data_port[63:32]),
        .tap_commit  (tap_commit_port[1]),
        .dly_int     (delay_int_port[17:9]),
        .dly_mu      (delay_mu_port[15:8]),
        .dly_load    (delay_load_port[1]),
        .sts_late    (late_out[1]),
        .sts_overflow(overflow_out[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:2]),
        .scan_out    (scan_out[3:2])
    );

    tnc_branch u_branch2 (
        .clk_dsp     (branch_clock[2]),
        .clk_aux     (clk_aux2),
        .rst_n       (branch_reset_n[2]),
        .aux_data    (aux2_data_port),
        .aux_valid   (aux2_valid_port),
        .rx_data     (rx2_data),
        .rx_valid    (rx2_valid),
        .cor_data    (cor2_data),
        .cor_valid   (cor2_valid),
        .run         (run_port[2]),
        .stopped     (stopped_out[2]),
        .ready       (ready_out[2]),
        .cfg_updates (updates_port[5:4]),
        .sol_block   (block_out[2]),
        .sol_delay   (block_delay_out[26:18]),
        .sol_mu      (block_mu_out[23:16]),
        .sol_rd_en   (read_enable_port[2]),
        .sol_rd_addr (read_address_port[23:16]),
        .sol_rd_data (read_data_out[191:128]),
        .tap_we      (tap_write_port[2]),
        .tap_index   (tap_index_port[11:8]),
        .tap_data    (tap_data_port[95:64]),
        .tap_commit  (tap_commit_port[2]),
        .dly_int     (delay_int_port[26:18]),
        .dly_mu      (delay_mu_port[23:16]),
        .dly_load    (delay_load_port[2]),
        .sts_late    (late_out[2]),
        .sts_overflow(overflow_out[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[5:4]),
        .scan_out    (scan_out[5:4])
    );

    tnc_branch u_branch3 (
        .clk_dsp     (branch_clock[3]),
        .clk_aux     (clk_aux3),
        .rst_n       (branch_reset_n[3]),
        .aux_data    (aux3_data_port),
        .aux_valid   (aux3_valid_port),
        .rx_data     (rx3_data),
        .rx_valid    (rx3_valid),
        .cor_data    (cor3_data),
        .cor_valid   (cor3_valid),
        .run         (run_port[3]),
        .stopped     (stopped_out[3]),
        .ready       (ready_out[3]),
        .cfg_updates (updates_port[7:6]),
        .sol_block   (block_out[3]),
        .sol_delay   (block_delay_out[35:27]),
        .sol_mu      (block_mu_out[31:24]),
        .sol_rd_en   (read_enable_port[3]),
        .sol_rd_addr (read_address_port[31:24]),
        .sol_rd_data (read_data_out[255:192]),
        .tap_we      (tap_write_port[3]),
        .tap_index   (tap_index_port[15:12]),
        .tap_data    (tap_data_port[127:96]),
        .tap_commit  (tap_commit_port[3]),
        .dly_int     (delay_int_port[35:27]),
        .dly_mu      (delay_mu_port[31:24]),
        .dly_load    (delay_load_port[3]),
        .sts_late    (late_out[3]),
        .sts_overflow(overflow_out[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:6]),
        .scan_out    (scan_out[7:6])
    );

endmodule
