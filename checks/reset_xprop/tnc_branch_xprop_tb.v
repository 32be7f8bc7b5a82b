`timescale 1ns/10ps

module tnc_branch_xprop_tb;

    localparam real DSP_HALF_PERIOD = 4.34;
    localparam real AUX_HALF_PERIOD = 16.275;
    localparam integer RESET_CYCLES = 40;
    localparam integer RUN_CYCLES = 400;
    localparam integer SYNC_DEPTH = 2;
    localparam integer REPORTED = 20;

    reg         clk_dsp = 1'b0;
    reg         clk_aux = 1'b0;
    reg         rst_n = 1'b0;
    reg  [31:0] aux_data = 32'd0;
    reg         aux_valid = 1'b0;
    reg  [31:0] rx_data = 32'd0;
    reg         rx_valid = 1'b0;
    reg         run = 1'b0;
    reg  [1:0]  cfg_updates = 2'd0;
    reg         sol_rd_en = 1'b0;
    reg  [7:0]  sol_rd_addr = 8'd0;
    reg         tap_we = 1'b0;
    reg  [3:0]  tap_index = 4'd0;
    reg  [31:0] tap_data = 32'd0;
    reg         tap_commit = 1'b0;
    reg  [8:0]  dly_int = 9'd5;
    reg  [7:0]  dly_mu = 8'd0;
    reg         dly_load = 1'b0;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [1:0]  scan_in = 2'd0;

    wire [31:0] cor_data;
    wire        cor_valid;
    wire        stopped;
    wire        ready;
    wire        sol_block;
    wire [8:0]  sol_delay;
    wire [7:0]  sol_mu;
    wire [63:0] sol_rd_data;
    wire        sts_late;
    wire        sts_overflow;
    wire [1:0]  scan_out;

    tnc_branch dut (
        .clk_dsp     (clk_dsp),
        .clk_aux     (clk_aux),
        .rst_n       (rst_n),
        .aux_data    (aux_data),
        .aux_valid   (aux_valid),
        .rx_data     (rx_data),
        .rx_valid    (rx_valid),
        .cor_data    (cor_data),
        .cor_valid   (cor_valid),
        .run         (run),
        .stopped     (stopped),
        .ready       (ready),
        .cfg_updates (cfg_updates),
        .sol_block   (sol_block),
        .sol_delay   (sol_delay),
        .sol_mu      (sol_mu),
        .sol_rd_en   (sol_rd_en),
        .sol_rd_addr (sol_rd_addr),
        .sol_rd_data (sol_rd_data),
        .tap_we      (tap_we),
        .tap_index   (tap_index),
        .tap_data    (tap_data),
        .tap_commit  (tap_commit),
        .dly_int     (dly_int),
        .dly_mu      (dly_mu),
        .dly_load    (dly_load),
        .sts_late    (sts_late),
        .sts_overflow(sts_overflow),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // clocks, clk_aux at an unrelated phase
    always #(DSP_HALF_PERIOD) clk_dsp = ~clk_dsp;

    initial begin
        #(5.1);
        forever #(AUX_HALF_PERIOD) clk_aux = ~clk_aux;
    end

    // control and status outputs, then data outputs
    wire [5:0]   control = {cor_valid, stopped, ready, sol_block, sts_late, sts_overflow};
    wire [112:0] data = {cor_data, sol_delay, sol_mu, sol_rd_data};

    integer released_edges = -1;
    integer samples = 0;
    integer unknown = 0;
    integer corrected = 0;

    always @(posedge clk_dsp) begin
        if (rst_n && released_edges >= 0) begin
            released_edges = released_edges + 1;
        end
    end

    task report(input string name, input string value);
        unknown = unknown + 1;
        if (unknown <= REPORTED) begin
            $display("XPROP FAIL %t: %0s = %0s", $realtime, name, value);
        end
    endtask

    // sampled mid-cycle from the end of the dsp synchronizer's depth after release
    always @(negedge clk_dsp) begin
        if (released_edges >= SYNC_DEPTH) begin
            samples = samples + 1;
            corrected = corrected + (cor_valid === 1'b1);
            if (^cor_valid === 1'bx) report("cor_valid", $sformatf("%b", cor_valid));
            if (^stopped === 1'bx) report("stopped", $sformatf("%b", stopped));
            if (^ready === 1'bx) report("ready", $sformatf("%b", ready));
            if (^sol_block === 1'bx) report("sol_block", $sformatf("%b", sol_block));
            if (^sts_late === 1'bx) report("sts_late", $sformatf("%b", sts_late));
            if (^sts_overflow === 1'bx) report("sts_overflow", $sformatf("%b", sts_overflow));
            if (^cor_data === 1'bx) report("cor_data", $sformatf("%b", cor_data));
            if (^sol_delay === 1'bx) report("sol_delay", $sformatf("%b", sol_delay));
            if (^sol_mu === 1'bx) report("sol_mu", $sformatf("%b", sol_mu));
            if (^sol_rd_data === 1'bx) report("sol_rd_data", $sformatf("%b", sol_rd_data));
        end
    end

    initial begin
        $timeformat(-9, 2, " ns", 0);

        // reset with every other input defined
        repeat (RESET_CYCLES) @(posedge clk_dsp);
        #(2.0);
        rst_n = 1'b1;
        released_edges = 0;

        // once ready, run with a main sample every 15 cycles and an aux sample every 4 clk_aux cycles
        fork
            repeat (RUN_CYCLES) @(posedge clk_dsp);
            begin
                wait (ready === 1'b1);
                @(posedge clk_dsp);
                #(1.0);
                run = 1'b1;
                forever begin
                    repeat (14) @(posedge clk_dsp);
                    #(1.0);
                    rx_valid = 1'b1;
                    rx_data = rx_data + 32'h01230457;
                    @(posedge clk_dsp);
                    #(1.0);
                    rx_valid = 1'b0;
                end
            end
            forever begin
                repeat (3) @(posedge clk_aux);
                #(1.0);
                aux_valid = run;
                aux_data = aux_data + 32'h00450123;
                @(posedge clk_aux);
                #(1.0);
                aux_valid = 1'b0;
            end
        join_any
        #(DSP_HALF_PERIOD + 1.0);

        $display("XPROP tnc_branch: %0d samples of %0d control and %0d data bits, %0d unknown, %0d corrected samples",
                 samples, $bits(control), $bits(data), unknown, corrected);
        if (ready !== 1'b1 || corrected == 0) begin
            $display("XPROP FAIL tnc_branch: the branch did not become ready, or produced no corrected sample");
            unknown = unknown + 1;
        end
        if (unknown != 0 || samples < RUN_CYCLES - SYNC_DEPTH) begin
            $display("XPROP FAIL tnc_branch");
            $fatal(1);
        end
        $display("XPROP PASS tnc_branch");
        $finish;
    end

endmodule
