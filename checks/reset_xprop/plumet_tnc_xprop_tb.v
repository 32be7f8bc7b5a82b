`timescale 1ns/10ps

module plumet_tnc_xprop_tb;

    localparam real DSP_HALF_PERIOD = 4.34;
    localparam real RING_HALF_PERIOD = 20.0;
    localparam real AUX_HALF_PERIOD = 16.275;
    localparam integer RESET_CYCLES = 40;
    localparam integer RUN_CYCLES = 600;
    localparam integer WAKE_CYCLES = 200;
    localparam integer SYNC_DEPTH = 2;
    localparam integer REPORTED = 20;

    reg         clk_dsp = 1'b0;
    reg         clk_ring = 1'b0;
    reg  [3:0]  clk_aux = 4'b0000;
    reg         rst_n = 1'b0;
    reg  [7:0]  ring_in = 8'd0;
    reg         ring_in_frame = 1'b0;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [13:0] scan_in = 14'd0;
    reg  [31:0] aux_data = 32'd0;
    reg  [3:0]  aux_valid = 4'd0;
    reg  [31:0] rx_data = 32'd0;
    reg  [3:0]  rx_valid = 4'd0;

    wire [7:0]  ring_out;
    wire        ring_out_frame;
    wire [13:0] scan_out;
    wire [31:0] cor0_data;
    wire [31:0] cor1_data;
    wire [31:0] cor2_data;
    wire [31:0] cor3_data;
    wire [3:0]  cor_valid;

    plumet_tnc dut (
        .clk_dsp       (clk_dsp),
        .clk_ring      (clk_ring),
        .rst_n         (rst_n),
        .ring_in       (ring_in),
        .ring_in_frame (ring_in_frame),
        .ring_out      (ring_out),
        .ring_out_frame(ring_out_frame),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .clk_aux0      (clk_aux[0]),
        .clk_aux1      (clk_aux[1]),
        .clk_aux2      (clk_aux[2]),
        .clk_aux3      (clk_aux[3]),
        .aux0_data     (aux_data),
        .aux1_data     (aux_data),
        .aux2_data     (aux_data),
        .aux3_data     (aux_data),
        .aux0_valid    (aux_valid[0]),
        .aux1_valid    (aux_valid[1]),
        .aux2_valid    (aux_valid[2]),
        .aux3_valid    (aux_valid[3]),
        .rx0_data      (rx_data),
        .rx1_data      (rx_data),
        .rx2_data      (rx_data),
        .rx3_data      (rx_data),
        .rx0_valid     (rx_valid[0]),
        .rx1_valid     (rx_valid[1]),
        .rx2_valid     (rx_valid[2]),
        .rx3_valid     (rx_valid[3]),
        .cor0_data     (cor0_data),
        .cor1_data     (cor1_data),
        .cor2_data     (cor2_data),
        .cor3_data     (cor3_data),
        .cor0_valid    (cor_valid[0]),
        .cor1_valid    (cor_valid[1]),
        .cor2_valid    (cor_valid[2]),
        .cor3_valid    (cor_valid[3])
    );

    // clocks, each clk_aux at its own phase
    always #(DSP_HALF_PERIOD) clk_dsp = ~clk_dsp;
    always #(RING_HALF_PERIOD) clk_ring = ~clk_ring;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : aux_clocks
            initial begin
                #(5.1 + 8.2 * b);
                forever #(AUX_HALF_PERIOD) clk_aux[b] = ~clk_aux[b];
            end
        end
    endgenerate

    integer dsp_edges = -1;
    integer ring_edges = -1;
    integer dsp_samples = 0;
    integer ring_samples = 0;
    integer unknown = 0;
    integer corrected = 0;

    always @(posedge clk_dsp) begin
        if (rst_n && dsp_edges >= 0) begin
            dsp_edges = dsp_edges + 1;
        end
    end

    always @(posedge clk_ring) begin
        if (rst_n && ring_edges >= 0) begin
            ring_edges = ring_edges + 1;
        end
    end

    task report(input string name, input string value);
        unknown = unknown + 1;
        if (unknown <= REPORTED) begin
            $display("XPROP FAIL %t: %0s = %0s", $realtime, name, value);
        end
    endtask

    // dsp-domain outputs, sampled mid-cycle from the end of the synchronizer's depth after release
    always @(negedge clk_dsp) begin
        if (dsp_edges >= SYNC_DEPTH) begin
            dsp_samples = dsp_samples + 1;
            corrected = corrected + (cor_valid[0] === 1'b1) + (cor_valid[1] === 1'b1) + (cor_valid[2] === 1'b1) +
                (cor_valid[3] === 1'b1);
            if (^cor_valid === 1'bx) report("cor_valid[3:0]", $sformatf("%b", cor_valid));
            if (^cor0_data === 1'bx) report("cor0_data", $sformatf("%b", cor0_data));
            if (^cor1_data === 1'bx) report("cor1_data", $sformatf("%b", cor1_data));
            if (^cor2_data === 1'bx) report("cor2_data", $sformatf("%b", cor2_data));
            if (^cor3_data === 1'bx) report("cor3_data", $sformatf("%b", cor3_data));
        end
    end

    // ring outputs, sampled mid-cycle of clk_ring
    always @(negedge clk_ring) begin
        if (ring_edges >= SYNC_DEPTH) begin
            ring_samples = ring_samples + 1;
            if (^ring_out_frame === 1'bx) report("ring_out_frame", $sformatf("%b", ring_out_frame));
            if (^ring_out === 1'bx) report("ring_out", $sformatf("%b", ring_out));
        end
    end

    // ring access: one frame out, and its return 8 clk_ring cycles later
    reg [47:0] returned;

    task ring_access;
        input [7:0]  command;
        input [7:0]  address;
        input [31:0] value;
        reg   [47:0] frame;
        integer      i;
        begin
            frame = {command, address, value};
            for (i = 0; i < 6; i = i + 1) begin
                @(negedge clk_ring);
                ring_in_frame = i == 0;
                ring_in = frame[47 - 8 * i -: 8];
            end
            @(negedge clk_ring);
            ring_in_frame = 1'b0;
            ring_in = 8'd0;
            returned = 48'd0;
            for (i = 0; i < 12 && ring_out_frame !== 1'b1; i = i + 1) begin
                @(negedge clk_ring);
            end
            for (i = 0; i < 6; i = i + 1) begin
                returned[47 - 8 * i -: 8] = ring_out;
                @(negedge clk_ring);
            end
            repeat (2) @(negedge clk_ring);
        end
    endtask

    // main samples every 15 cycles and aux samples every 4 clk_aux cycles on every branch once it runs
    reg streaming = 1'b0;

    always begin
        wait (streaming);
        repeat (14) @(posedge clk_dsp);
        #(1.0);
        rx_valid = 4'hf;
        rx_data = rx_data + 32'h01230457;
        @(posedge clk_dsp);
        #(1.0);
        rx_valid = 4'h0;
    end

    generate
        for (b = 0; b < 4; b = b + 1) begin : aux_streams
            always begin
                wait (streaming);
                repeat (3) @(posedge clk_aux[b]);
                #(1.0);
                aux_valid[b] = 1'b1;
                @(posedge clk_aux[b]);
                #(1.0);
                aux_valid[b] = 1'b0;
            end
        end
    endgenerate

    reg [31:0] state_after_reset;
    reg [31:0] state_after_wake;
    reg        done_after_reset;
    reg        done_after_wake;

    initial begin
        $timeformat(-9, 2, " ns", 0);

        // reset with every other input defined
        repeat (RESET_CYCLES) @(posedge clk_dsp);
        #(2.0);
        rst_n = 1'b1;
        dsp_edges = 0;
        ring_edges = 0;

        // STATE after reset, then a wake of every branch and STATE again
        repeat (4) @(posedge clk_ring);
        ring_access(8'h01, 8'h02, 32'd0);
        state_after_reset = returned[31:0];
        done_after_reset = returned[46];
        ring_access(8'h81, 8'h01, 32'h0000000f);
        repeat (WAKE_CYCLES) @(posedge clk_dsp);
        ring_access(8'h01, 8'h02, 32'd0);
        state_after_wake = returned[31:0];
        done_after_wake = returned[46];
        aux_data = 32'h1234edcb;
        streaming = 1'b1;
        while (dsp_edges < RUN_CYCLES) @(posedge clk_dsp);
        #(RING_HALF_PERIOD + 1.0);

        $display("XPROP plumet_tnc: %0d clk_dsp and %0d clk_ring samples of 13 control and 128 data bits, %0d unknown, %0d corrected samples",
                 dsp_samples, ring_samples, unknown, corrected);
        $display("XPROP plumet_tnc: STATE %h after reset, %h after the wake", state_after_reset, state_after_wake);
        if (done_after_reset !== 1'b1 || done_after_wake !== 1'b1 || state_after_wake[3:0] !== 4'hf || corrected == 0) begin
            $display("XPROP FAIL plumet_tnc: the ring did not answer, or the branches did not run");
            unknown = unknown + 1;
        end
        if (unknown != 0 || dsp_samples < RUN_CYCLES - SYNC_DEPTH) begin
            $display("XPROP FAIL plumet_tnc");
            $fatal(1);
        end
        $display("XPROP PASS plumet_tnc");
        $finish;
    end

endmodule
