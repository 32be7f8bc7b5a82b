`timescale 1ps/1ps

module restart_tb;

    localparam integer BRANCHES = 4;
    localparam integer DSP_PERIOD = 8680;
    localparam integer DSP_FIRST = 5000;
    localparam integer RING_PERIOD = 40000;
    localparam integer RING_FIRST = 3300;
    localparam integer RESET_RELEASE = 205700;
    localparam integer SLOT = 15;
    localparam integer MAIN_LATENCY = 8;
    localparam integer RESTART_MARGIN = 32;
    localparam integer FRAME_EDGES = 14;
    localparam integer STREAM_LEAD = 40;
    localparam integer WORDS = 16384;
    localparam integer COMMANDS = 4096;
    localparam integer SHOWN = 40;
    localparam [5:0]   NODE_ID = 6'd1;
    localparam [7:0]   ADDRESS_RUN = 8'h01;

    // ports
    reg         clk_dsp = 1'b0;
    reg         clk_ring = 1'b0;
    reg  [3:0]  clk_aux = 4'b0000;
    reg         rst_n = 1'b1;
    reg  [7:0]  ring_in = 8'd0;
    reg         ring_in_frame = 1'b0;
    reg         test_mode = 1'b1;
    reg         scan_en = 1'b0;
    reg  [13:0] scan_in = 14'd0;
    reg  [31:0] aux0_data = 32'd0;
    reg  [31:0] aux1_data = 32'd0;
    reg  [31:0] aux2_data = 32'd0;
    reg  [31:0] aux3_data = 32'd0;
    reg  [3:0]  aux_valid = 4'd0;
    reg  [31:0] rx0_data = 32'd0;
    reg  [31:0] rx1_data = 32'd0;
    reg  [31:0] rx2_data = 32'd0;
    reg  [31:0] rx3_data = 32'd0;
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
        .aux0_data     (aux0_data),
        .aux1_data     (aux1_data),
        .aux2_data     (aux2_data),
        .aux3_data     (aux3_data),
        .aux0_valid    (aux_valid[0]),
        .aux1_valid    (aux_valid[1]),
        .aux2_valid    (aux_valid[2]),
        .aux3_valid    (aux_valid[3]),
        .rx0_data      (rx0_data),
        .rx1_data      (rx1_data),
        .rx2_data      (rx2_data),
        .rx3_data      (rx3_data),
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

    // the branch ports, seen at each partition instance
    `define BRANCH_OUTPUTS(inst) {inst.cor_data, inst.cor_valid, inst.stopped, inst.ready, inst.sol_block, \
        inst.sol_delay, inst.sol_mu, inst.sol_rd_data, inst.sts_late, inst.sts_overflow, inst.scan_out}

    wire [120:0] branch_outputs [0:3];
    assign branch_outputs[0] = `BRANCH_OUTPUTS(dut.u_branch0);
    assign branch_outputs[1] = `BRANCH_OUTPUTS(dut.u_branch1);
    assign branch_outputs[2] = `BRANCH_OUTPUTS(dut.u_branch2);
    assign branch_outputs[3] = `BRANCH_OUTPUTS(dut.u_branch3);

    wire [3:0] branch_run = {dut.u_branch3.run, dut.u_branch2.run, dut.u_branch1.run, dut.u_branch0.run};
    wire [3:0] branch_reset_n = {dut.u_branch3.rst_n, dut.u_branch2.rst_n, dut.u_branch1.rst_n, dut.u_branch0.rst_n};
    wire [3:0] branch_ready = {dut.u_branch3.ready, dut.u_branch2.ready, dut.u_branch1.ready, dut.u_branch0.ready};
    wire [3:0] branch_solver_read = {dut.u_branch3.sol_rd_en, dut.u_branch2.sol_rd_en, dut.u_branch1.sol_rd_en,
                                     dut.u_branch0.sol_rd_en};
    wire [3:0] branch_block = {dut.u_branch3.sol_block, dut.u_branch2.sol_block, dut.u_branch1.sol_block,
                               dut.u_branch0.sol_block};

    wire [31:0] cor_data [0:3];
    assign cor_data[0] = cor0_data;
    assign cor_data[1] = cor1_data;
    assign cor_data[2] = cor2_data;
    assign cor_data[3] = cor3_data;

    // error accounting
    integer errors = 0;

    task automatic error(input string message);
        begin
            errors = errors + 1;
            if (errors <= SHOWN) begin
                $display("ERROR %0t ps, clk_dsp edge %0d: %0s", $time, edge_now(0), message);
            end
            if (errors == SHOWN) begin
                $display("ERROR further errors are counted but not printed");
            end
        end
    endtask

    // clock grids; clk_dsp edge k rises at DSP_FIRST + k * DSP_PERIOD, clk_ring edge j at RING_FIRST + j * RING_PERIOD
    function automatic [63:0] dsp_time(input [63:0] edge_number);
        dsp_time = DSP_FIRST + edge_number * DSP_PERIOD;
    endfunction

    function automatic [63:0] ring_time(input [63:0] edge_number);
        ring_time = RING_FIRST + edge_number * RING_PERIOD;
    endfunction

    // last clk_dsp edge at or before now
    function automatic [63:0] edge_now(input dummy);
        edge_now = ($time < DSP_FIRST) ? 0 : ($time - DSP_FIRST) / DSP_PERIOD;
    endfunction

    function automatic [63:0] first_dsp_edge_after(input [63:0] moment);
        first_dsp_edge_after = (moment < DSP_FIRST) ? 0 : (moment - DSP_FIRST) / DSP_PERIOD + 1;
    endfunction

    task automatic wait_until(input [63:0] moment, input string what);
        begin
            if ($time > moment) begin
                error($sformatf("%0s is late against its plan", what));
            end else begin
                #(moment - $time);
            end
        end
    endtask

    reg clocks_started = 1'b0;

    initial begin
        wait (clocks_started);
        #(DSP_FIRST - $time);
        forever begin
            clk_dsp = 1'b1;
            #(DSP_PERIOD / 2);
            clk_dsp = 1'b0;
            #(DSP_PERIOD / 2);
        end
    end

    initial begin
        wait (clocks_started);
        #(RING_FIRST - $time);
        forever begin
            clk_ring = 1'b1;
            #(RING_PERIOD / 2);
            clk_ring = 1'b0;
            #(RING_PERIOD / 2);
        end
    end

    // clk_aux of each branch on its own grid; a halt takes effect at the next rising edge
    reg [63:0] aux_period [0:3];
    reg [63:0] aux_phase [0:3];
    reg [3:0]  aux_halted = 4'b0000;
    integer    aux_edges_left [0:3];

    genvar g;
    generate
        for (g = 0; g < BRANCHES; g = g + 1) begin : aux_clock
            reg [63:0] rise;
            initial begin
                aux_edges_left[g] = 0;
                wait (clocks_started);
                forever begin
                    rise = aux_phase[g] + (($time + 1 > aux_phase[g]) ?
                           (($time + 1 - aux_phase[g] + aux_period[g] - 1) / aux_period[g]) * aux_period[g] : 0);
                    #(rise - $time);
                    if (aux_halted[g]) begin
                        wait (!aux_halted[g]);
                    end else begin
                        clk_aux[g] = 1'b1;
                        #(aux_period[g] / 2);
                        clk_aux[g] = 1'b0;
                        if (aux_edges_left[g] > 0) begin
                            aux_edges_left[g] = aux_edges_left[g] - 1;
                            if (aux_edges_left[g] == 0) begin
                                aux_halted[g] = 1'b1;
                            end
                        end
                    end
                end
            end
        end
    endgenerate

    // plan and case words
    reg [8*12-1:0] command_name [0:COMMANDS-1];
    reg [63:0]     command_argument [0:COMMANDS-1][0:6];
    integer        commands = 0;
    reg [31:0]     rx_words [0:4*WORDS-1];
    reg [31:0]     aux_words [0:4*WORDS-1];
    reg [31:0]     cor_words [0:4*WORDS-1];
    integer        word_count [0:3][0:2];
    integer        rx_position [0:3];
    integer        aux_position [0:3];
    integer        cor_position [0:3];

    task automatic read_plan(input string path);
        integer file;
        integer fields;
        reg [8*12-1:0] name;
        reg [63:0] a0, a1, a2, a3, a4, a5, a6;
        begin
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("ERROR cannot open the plan %0s", path);
                $display("BENCH FAIL: no plan");
                $finish;
            end
            fields = 8;
            while (fields == 8) begin
                fields = $fscanf(file, "%s %d %d %d %d %d %d %d\n", name, a0, a1, a2, a3, a4, a5, a6);
                if (fields == 8 && commands == COMMANDS) begin
                    $display("ERROR the plan has more than %0d lines", COMMANDS);
                    $display("BENCH FAIL: unreadable plan");
                    $finish;
                end else if (fields == 8) begin
                    command_name[commands] = name;
                    command_argument[commands][0] = a0;
                    command_argument[commands][1] = a1;
                    command_argument[commands][2] = a2;
                    command_argument[commands][3] = a3;
                    command_argument[commands][4] = a4;
                    command_argument[commands][5] = a5;
                    command_argument[commands][6] = a6;
                    commands = commands + 1;
                end else if (fields > 0) begin
                    $display("ERROR plan line %0d has %0d fields, not 8", commands + 1, fields);
                    $display("BENCH FAIL: unreadable plan");
                    $finish;
                end
            end
            $fclose(file);
            if (commands == 0 || command_name[commands - 1] != "finish") begin
                $display("ERROR the plan %0s does not end with finish", path);
                $display("BENCH FAIL: unreadable plan");
                $finish;
            end
        end
    endtask

    // bench figures
    integer compared [0:3];
    integer restarts [0:3];
    integer excess_most [0:3];
    integer window_differences [0:3];
    integer unknown_branch [0:3];
    integer unknown_top = 0;
    integer stops_running [0:3];
    integer stops_solver [0:3];
    integer stops_close [0:3];
    integer stops_restore [0:3];
    integer stops_aborted [0:3];
    integer excess_worst = -1;
    integer streams_done = 0;
    reg     checking = 1'b0;
    reg     trace = 1'b0;

    always @(branch_reset_n or branch_ready or branch_run) begin
        if (trace) begin
            $display("TRACE %0t ps: branch rst_n %b ready %b run %b", $time, branch_reset_n, branch_ready, branch_run);
        end
    end

    wire [21:0] scan_outputs = {scan_out, dut.u_branch3.scan_out, dut.u_branch2.scan_out, dut.u_branch1.scan_out,
                                dut.u_branch0.scan_out};

    always @(scan_outputs) begin
        if (trace && checking) begin
            $display("TRACE %0t ps, clk_dsp edge %0d: scan_out %b, branches %b %b %b %b", $time, edge_now(0), scan_out,
                     dut.u_branch3.scan_out, dut.u_branch2.scan_out, dut.u_branch1.scan_out, dut.u_branch0.scan_out);
        end
    end

    // Unknown outputs, every clk_dsp cycle after reset. The scan outputs are counted apart and fail nothing: in
    // func mode each shows the last register of its chain, which the interface leaves unspecified.
    integer unknown_scan = 0;

    task automatic unknown(input string message);
        begin
            errors = errors + 1;
            $display("ERROR %0t ps, clk_dsp edge %0d: %0s", $time, edge_now(0), message);
        end
    endtask

    always @(negedge clk_dsp) begin
        if (checking) begin
            if (^{cor0_data, cor1_data, cor2_data, cor3_data, cor_valid, ring_out, ring_out_frame} === 1'bx) begin
                unknown_top = unknown_top + 1;
                if (unknown_top <= 8) begin
                    unknown($sformatf("unknown top output: cor_valid %b cor0 %h cor1 %h cor2 %h cor3 %h ring_out %h frame %b",
                                      cor_valid, cor0_data, cor1_data, cor2_data, cor3_data, ring_out, ring_out_frame));
                end
            end
            if (^{scan_out, dut.u_branch0.scan_out, dut.u_branch1.scan_out, dut.u_branch2.scan_out,
                  dut.u_branch3.scan_out} === 1'bx) begin
                unknown_scan = unknown_scan + 1;
            end
        end
    end

    generate
        for (g = 0; g < BRANCHES; g = g + 1) begin : unknown_check
            wire [120:0] outputs = branch_outputs[g];
            initial unknown_branch[g] = 0;
            always @(negedge clk_dsp) begin
                if (checking && ^outputs[120:2] === 1'bx) begin
                    unknown_branch[g] = unknown_branch[g] + 1;
                    if (unknown_branch[g] <= 8) begin
                        unknown($sformatf("unknown output of u_branch%0d: cor_data %h cor_valid %b stopped %b ready %b sol_block %b sol_delay %h sol_mu %h sol_rd_data %h sts_late %b sts_overflow %b",
                                          g, outputs[120:89], outputs[88], outputs[87], outputs[86], outputs[85],
                                          outputs[84:76], outputs[75:68], outputs[67:4], outputs[3], outputs[2]));
                    end
                end
            end
        end
    endgenerate

    // solver reads and block closes seen at each branch, for the stop classes
    reg [63:0] solver_read_edge [0:3];
    reg [63:0] block_edge [0:3];

    generate
        for (g = 0; g < BRANCHES; g = g + 1) begin : activity
            initial begin
                solver_read_edge[g] = 0;
                block_edge[g] = 0;
            end
            always @(negedge clk_dsp) begin
                if (branch_solver_read[g] === 1'b1) begin
                    solver_read_edge[g] = edge_now(0);
                end
                if (branch_block[g] === 1'b1) begin
                    block_edge[g] = edge_now(0);
                end
            end
        end
    endgenerate

    // streams: rx sample k is sampled at clk_dsp edge first + SLOT k, aux sample k at the first clk_aux edge at
    // or after that edge less the lead; samples from accepted on are presented after the cut and must be dropped
    reg        stream_go [0:3];
    reg        stream_busy [0:3];
    reg [63:0] stream_first [0:3];
    integer    stream_presented [0:3];
    integer    stream_accepted [0:3];
    integer    stream_delay [0:3];
    reg signed [63:0] stream_lead [0:3];
    reg        expect_valid [0:3];
    reg [63:0] expect_capture [0:3];
    reg [31:0] expect_word [0:3];
    integer    expect_index [0:3];
    integer    received [0:3];
    integer    last_bad [0:3];
    integer    mismatches [0:3];
    reg [31:0] cor_held [0:3];

    task automatic drive_rx(input integer b, input valid, input [31:0] word);
        begin
            rx_valid[b] = valid;
            case (b)
                0: rx0_data = word;
                1: rx1_data = word;
                2: rx2_data = word;
                default: rx3_data = word;
            endcase
        end
    endtask

    task automatic drive_aux(input integer b, input valid, input [31:0] word);
        begin
            aux_valid[b] = valid;
            case (b)
                0: aux0_data = word;
                1: aux1_data = word;
                2: aux2_data = word;
                default: aux3_data = word;
            endcase
        end
    endtask

    generate
        for (g = 0; g < BRANCHES; g = g + 1) begin : stream
            integer k;
            integer sent;
            integer excess;
            reg [63:0] edge_time;
            reg signed [63:0] due;
            reg        aux_busy;

            initial begin
                stream_go[g] = 1'b0;
                stream_busy[g] = 1'b0;
                expect_valid[g] = 1'b0;
                cor_held[g] = 32'd0;
                compared[g] = 0;
                restarts[g] = 0;
                excess_most[g] = 0;
                window_differences[g] = 0;
                forever begin
                    wait (stream_go[g]);
                    stream_go[g] = 1'b0;
                    received[g] = 0;
                    last_bad[g] = -1;
                    mismatches[g] = 0;
                    aux_busy = 1'b1;
                    fork
                        begin
                            for (k = 0; k < stream_presented[g]; k = k + 1) begin
                                wait_until(dsp_time(stream_first[g] + SLOT * k - 1) + 1000, "an rx sample");
                                if (k < stream_accepted[g]) begin
                                    if (expect_valid[g]) begin
                                        error($sformatf("branch %0d: no cor for sample %0d before sample %0d", g, expect_index[g], k));
                                    end
                                    expect_valid[g] = 1'b1;
                                    expect_capture[g] = stream_first[g] + SLOT * k + MAIN_LATENCY;
                                    expect_word[g] = cor_words[WORDS * g + cor_position[g]];
                                    expect_index[g] = k;
                                    cor_position[g] = cor_position[g] + 1;
                                end
                                if (trace) $display("TRACE rx b%0d k%0d t%0t", g, k, $time);
                                drive_rx(g, 1'b1, rx_words[WORDS * g + rx_position[g]]);
                                rx_position[g] = rx_position[g] + 1;
                                #(DSP_PERIOD);
                                drive_rx(g, 1'b0, $random);
                            end
                        end
                        begin
                            sent = 0;
                            while (sent < stream_presented[g]) begin
                                @(posedge clk_aux[g]);
                                edge_time = $time;
                                #1000;
                                due = $signed(dsp_time(stream_first[g] + SLOT * sent)) - stream_lead[g];
                                if (due <= $signed(edge_time + aux_period[g])) begin
                                    if (trace) $display("TRACE aux b%0d k%0d t%0t due %0d", g, sent, $time, due);
                                    drive_aux(g, 1'b1, aux_words[WORDS * g + aux_position[g]]);
                                    aux_position[g] = aux_position[g] + 1;
                                    sent = sent + 1;
                                end else begin
                                    drive_aux(g, 1'b0, $random);
                                end
                            end
                            @(posedge clk_aux[g]);
                            #1000;
                            drive_aux(g, 1'b0, 32'd0);
                        end
                    join
                    #(DSP_PERIOD * (MAIN_LATENCY + 2));
                    if (expect_valid[g]) begin
                        error($sformatf("branch %0d: no cor for sample %0d at the end of its stream", g, expect_index[g]));
                        expect_valid[g] = 1'b0;
                    end
                    if (received[g] != stream_accepted[g]) begin
                        error($sformatf("branch %0d: %0d cor samples for %0d accepted rx samples", g, received[g], stream_accepted[g]));
                    end
                    if (stream_delay[g] >= 0) begin
                        excess = last_bad[g] + 1 - stream_delay[g];
                        if (excess < 0) begin
                            excess = 0;
                        end
                        $display("NOTE branch %0d restart: %0d samples, last differing sample %0d, integer delay %0d, excess %0d",
                                 g, received[g], last_bad[g], stream_delay[g], excess);
                        restarts[g] = restarts[g] + 1;
                        if (excess > excess_most[g]) begin
                            excess_most[g] = excess;
                        end
                        if (excess > excess_worst) begin
                            excess_worst = excess;
                        end
                    end
                    streams_done = streams_done + 1;
                    stream_busy[g] = 1'b0;
                end
            end

            // corrected samples, in the middle of each clk_dsp cycle
            reg [63:0] capture;
            always @(negedge clk_dsp) begin
                if (checking) begin
                    capture = edge_now(0) + 1;
                    if (cor_valid[g] === 1'b1) begin
                        if (!expect_valid[g] || capture != expect_capture[g]) begin
                            error($sformatf("branch %0d: cor_valid at edge %0d with no accepted sample due", g, capture));
                        end else begin
                            expect_valid[g] = 1'b0;
                            received[g] = received[g] + 1;
                            compared[g] = compared[g] + 1;
                            if (cor_data[g] !== expect_word[g]) begin
                                if (stream_delay[g] >= 0 && expect_index[g] < stream_delay[g] + RESTART_MARGIN) begin
                                    window_differences[g] = window_differences[g] + 1;
                                    last_bad[g] = expect_index[g];
                                end else begin
                                    mismatches[g] = mismatches[g] + 1;
                                    if (mismatches[g] <= 8) begin
                                        error($sformatf("branch %0d sample %0d: cor %h, model %h", g, expect_index[g],
                                                        cor_data[g], expect_word[g]));
                                    end
                                end
                            end
                        end
                        cor_held[g] = cor_data[g];
                    end else begin
                        if (expect_valid[g] && capture >= expect_capture[g]) begin
                            error($sformatf("branch %0d: no cor_valid for sample %0d at edge %0d", g, expect_index[g], capture));
                            expect_valid[g] = 1'b0;
                        end
                        if (cor_data[g] !== cor_held[g]) begin
                            if (cor_data[g] === 32'd0 && branch_reset_n[g] === 1'b0) begin
                                cor_held[g] = 32'd0;
                            end else begin
                                error($sformatf("branch %0d: cor_data changed from %h to %h without cor_valid", g,
                                                cor_held[g], cor_data[g]));
                                cor_held[g] = cor_data[g];
                            end
                        end
                    end
                end
            end
        end
    endgenerate

    // ring master; byte k of a frame started at clk_ring edge j is sampled at edge j + 1 + k and returns at
    // edge j + 9 + k
    reg [3:0]  run_written = 4'd0;
    reg [63:0] ring_free = 0;
    integer    ring_frames = 0;

    task automatic ring_frame(input [63:0] start, input write, input [7:0] address, input [31:0] data, output [31:0] value);
        integer k;
        reg [47:0] frame_out;
        reg [47:0] frame_back;
        reg        returned;
        begin
            frame_out = {write, 1'b0, NODE_ID, address, data};
            wait_until(ring_time(start) + 1000, "a ring frame");
            for (k = 0; k < 6; k = k + 1) begin
                ring_in_frame = (k == 0);
                ring_in = frame_out[47 - 8 * k -: 8];
                #(RING_PERIOD);
            end
            ring_in_frame = 1'b0;
            ring_in = 8'd0;
            returned = 1'b0;
            for (k = 0; k < 6; k = k + 1) begin
                wait_until(ring_time(start + 9 + k) - RING_PERIOD / 2, "a ring capture");
                if (k == 0) begin
                    returned = ring_out_frame === 1'b1;
                end
                frame_back[47 - 8 * k -: 8] = ring_out;
            end
            ring_frames = ring_frames + 1;
            ring_free = start + FRAME_EDGES;
            value = frame_back[31:0];
            if (!returned || frame_back[47:32] !== {write, 1'b1, NODE_ID, address}) begin
                error($sformatf("ring frame %h started at clk_ring edge %0d returned %h", frame_out, start, frame_back));
            end else if (write && frame_back[31:0] !== data) begin
                error($sformatf("ring write of %h returned data %h", address, frame_back[31:0]));
            end
        end
    endtask

    function automatic [63:0] ring_start(input [63:0] exact, input [63:0] edge_number);
        ring_start = (exact || edge_number > ring_free) ? edge_number : ring_free;
    endfunction

    // A stop is classed by what the branch ports show when the request reaches the branch's sequence, four
    // clk_dsp edges after the first one that follows clk_ring edge j + 7. The branch's run port must then be
    // sampled high at the fifth of those edges and low at the sixth, which sets the last accepted rx sample.
    reg        classify_go [0:3];
    reg [63:0] classify_first [0:3];

    generate
        for (g = 0; g < BRANCHES; g = g + 1) begin : stop_class
            reg [63:0] first;
            reg        was_running;
            initial begin
                classify_go[g] = 1'b0;
                stops_running[g] = 0;
                stops_solver[g] = 0;
                stops_close[g] = 0;
                stops_restore[g] = 0;
                stops_aborted[g] = 0;
                forever begin
                    wait (classify_go[g]);
                    classify_go[g] = 1'b0;
                    first = classify_first[g];
                    wait_until(dsp_time(first + 3) + 2000, "a stop class");
                    was_running = branch_run[g] === 1'b1;
                    if (was_running) begin
                        wait_until(dsp_time(first + 5) - 1000, "a stop class");
                        if (branch_run[g] !== 1'b1) begin
                            error($sformatf("branch %0d: run fell before clk_dsp edge %0d", g, first + 5));
                        end
                        wait_until(dsp_time(first + 6) - 1000, "a stop class");
                        if (branch_run[g] !== 1'b0) begin
                            error($sformatf("branch %0d: run still high at clk_dsp edge %0d", g, first + 6));
                        end
                        #(DSP_PERIOD * 40);
                        if (solver_read_edge[g] != 0 && solver_read_edge[g] + 60 >= first) begin
                            stops_solver[g] = stops_solver[g] + 1;
                            $display("NOTE branch %0d stop at clk_dsp edge %0d: during a solver read of its bank", g, first);
                        end else if (block_edge[g] >= first) begin
                            stops_close[g] = stops_close[g] + 1;
                            $display("NOTE branch %0d stop at clk_dsp edge %0d: its block closed in the drain", g, first);
                        end else begin
                            stops_running[g] = stops_running[g] + 1;
                            $display("NOTE branch %0d stop at clk_dsp edge %0d: running", g, first);
                        end
                    end else if (branch_reset_n[g] === 1'b1 && branch_ready[g] === 1'b1) begin
                        stops_restore[g] = stops_restore[g] + 1;
                        $display("NOTE branch %0d stop at clk_dsp edge %0d: during its restore", g, first);
                    end else begin
                        stops_aborted[g] = stops_aborted[g] + 1;
                        $display("NOTE branch %0d stop at clk_dsp edge %0d: wake aborted, %0s", g, first,
                                 branch_reset_n[g] === 1'b1 ? "waiting for ready" : "reset held");
                    end
                end
            end
        end
    endgenerate

    task automatic ring_write(input [63:0] exact, input [63:0] edge_number, input [7:0] address, input [31:0] data);
        reg [63:0] start;
        reg [31:0] value;
        integer b;
        begin
            start = ring_start(exact, edge_number);
            if (address == ADDRESS_RUN) begin
                for (b = 0; b < BRANCHES; b = b + 1) begin
                    if (run_written[b] && !data[b]) begin
                        classify_first[b] = first_dsp_edge_after(ring_time(start + 7));
                        classify_go[b] = 1'b1;
                    end
                end
                run_written = data[3:0];
            end
            ring_frame(start, 1'b1, address, data, value);
        end
    endtask

    task automatic ring_read(input [63:0] exact, input [63:0] edge_number, input [7:0] address, input [31:0] expected,
                   input [31:0] mask);
        reg [31:0] value;
        begin
            ring_frame(ring_start(exact, edge_number), 1'b0, address, 32'd0, value);
            if ((value & mask) !== (expected & mask)) begin
                error($sformatf("register %h reads %h, model %h in bits %h", address, value, expected, mask));
            end
        end
    endtask

    task automatic ring_poll(input [63:0] exact, input [63:0] edge_number, input [7:0] address, input [31:0] mask,
                   input [31:0] expected, input integer limit);
        reg [31:0] value;
        integer polls;
        reg     done;
        begin
            done = 1'b0;
            ring_frame(ring_start(exact, edge_number), 1'b0, address, 32'd0, value);
            polls = 1;
            done = (value & mask) === (expected & mask);
            while (!done && polls < limit) begin
                ring_frame(ring_free, 1'b0, address, 32'd0, value);
                polls = polls + 1;
                done = (value & mask) === (expected & mask);
            end
            if (!done) begin
                error($sformatf("register %h reads %h after %0d polls, waited for %h in bits %h", address, value, polls,
                                expected, mask));
            end
        end
    endtask

    // timed plan: streams and aux clocks at clk_dsp edges, ring frames at clk_ring edges
    integer finish_line = -1;

    task run_timed;
        integer line;
        integer b;
        reg [63:0] at;
        begin
            for (line = 0; line < commands; line = line + 1) begin
                b = command_argument[line][0];
                at = command_argument[line][1];
                case (command_name[line])
                    "stream": begin
                        wait_until(dsp_time(at - STREAM_LEAD) + 2000, "a stream start");
                        if (stream_busy[b]) begin
                            error($sformatf("branch %0d: stream started while the last one runs", b));
                        end
                        stream_first[b] = at;
                        stream_presented[b] = command_argument[line][2];
                        stream_accepted[b] = command_argument[line][3];
                        stream_delay[b] = command_argument[line][4];
                        stream_lead[b] = command_argument[line][5];
                        stream_busy[b] = 1'b1;
                        stream_go[b] = 1'b1;
                    end
                    "auxclk": if (at != 0) begin
                        wait_until(dsp_time(at) + 2000, "an aux clock change");
                        aux_period[b] = command_argument[line][2];
                        aux_phase[b] = command_argument[line][3];
                    end
                    "auxhalt": begin
                        wait_until(dsp_time(at) + 2000, "an aux clock halt");
                        aux_halted[b] = 1'b1;
                    end
                    "auxrun": begin
                        wait_until(dsp_time(at) + 2000, "an aux clock start");
                        aux_halted[b] = 1'b0;
                    end
                    "auxedges": begin
                        wait_until(dsp_time(at) + 2000, "aux clock edges");
                        aux_edges_left[b] = command_argument[line][2];
                        aux_halted[b] = 1'b0;
                    end
                    "finish": begin
                        wait_until(dsp_time(at), "the finish");
                        finish_line = line;
                    end
                    default: ;
                endcase
            end
        end
    endtask

    task run_ring;
        integer line;
        begin
            for (line = 0; line < commands; line = line + 1) begin
                case (command_name[line])
                    "write": ring_write(command_argument[line][0], command_argument[line][1], command_argument[line][2],
                                        command_argument[line][3]);
                    "read": ring_read(command_argument[line][0], command_argument[line][1], command_argument[line][2],
                                      command_argument[line][3], command_argument[line][4]);
                    "poll": ring_poll(command_argument[line][0], command_argument[line][1], command_argument[line][2],
                                      command_argument[line][3], command_argument[line][4], command_argument[line][5]);
                    default: ;
                endcase
            end
        end
    endtask

    task automatic read_words(input [8*512-1:0] folder);
        integer b;
        integer k;
        begin
            for (k = 0; k < 4 * WORDS; k = k + 1) begin
                rx_words[k] = 32'hxxxxxxxx;
                aux_words[k] = 32'hxxxxxxxx;
                cor_words[k] = 32'hxxxxxxxx;
            end
            for (b = 0; b < BRANCHES; b = b + 1) begin
                $readmemh($sformatf("%0s/rx_b%0d.hex", folder, b), rx_words, WORDS * b);
                $readmemh($sformatf("%0s/aux_b%0d.hex", folder, b), aux_words, WORDS * b);
                $readmemh($sformatf("%0s/cor_b%0d.hex", folder, b), cor_words, WORDS * b);
                rx_position[b] = 0;
                aux_position[b] = 0;
                cor_position[b] = 0;
            end
        end
    endtask

    initial begin : plan_run
        reg [8*512-1:0] folder;
        integer b;
        integer line;
        if (!$value$plusargs("case=%s", folder)) begin
            $display("ERROR no +case=FOLDER given");
            $display("BENCH FAIL: no case");
            $finish;
        end
        trace = $test$plusargs("trace");
        read_plan($sformatf("%0s/plan.txt", folder));
        read_words(folder);
        for (b = 0; b < BRANCHES; b = b + 1) begin
            aux_period[b] = 32550;
            aux_phase[b] = 1250 + 8000 * b;
            word_count[b][0] = 0;
            word_count[b][1] = 0;
            word_count[b][2] = 0;
        end
        for (line = 0; line < commands; line = line + 1) begin
            if (command_name[line] == "words") begin
                b = command_argument[line][0];
                word_count[b][0] = command_argument[line][1];
                word_count[b][1] = command_argument[line][2];
                word_count[b][2] = command_argument[line][3];
                if (word_count[b][0] > WORDS || word_count[b][1] > WORDS || word_count[b][2] > WORDS) begin
                    error($sformatf("branch %0d: the case has more than %0d words of a kind", b, WORDS));
                end
            end else if (command_name[line] == "auxclk" && command_argument[line][1] == 0) begin
                aux_period[command_argument[line][0]] = command_argument[line][2];
                aux_phase[command_argument[line][0]] = command_argument[line][3];
            end
        end

        // power-up: test_mode is high while rst_n falls, so that every asynchronous reset sees an edge from the pin
        clocks_started = 1'b1;
        #1000;
        rst_n = 1'b0;
        #1000;
        test_mode = 1'b0;
        #(RESET_RELEASE - $time);
        rst_n = 1'b1;
        checking = 1'b1;

        fork
            run_timed;
            run_ring;
        join
        wait (finish_line >= 0);
        for (b = 0; b < BRANCHES; b = b + 1) begin
            if (stream_busy[b]) begin
                error($sformatf("branch %0d: its stream runs at the finish", b));
            end
            if (rx_position[b] != word_count[b][0] || aux_position[b] != word_count[b][1]
                || cor_position[b] != word_count[b][2]) begin
                error($sformatf("branch %0d: %0d rx, %0d aux and %0d cor words used, the case has %0d, %0d and %0d", b,
                                rx_position[b], aux_position[b], cor_position[b], word_count[b][0], word_count[b][1],
                                word_count[b][2]));
            end
        end
        finish;
    end

    task finish;
        integer b;
        begin
            $display("NOTE %0d streams, %0d ring frames, %0d clk_dsp cycles", streams_done, ring_frames, edge_now(0));
            for (b = 0; b < BRANCHES; b = b + 1) begin
                $display("FIGURE samples_compared_b%0d %0d", b, compared[b]);
                $display("FIGURE restarts_b%0d %0d", b, restarts[b]);
                $display("FIGURE restart_excess_samples_b%0d %0d", b, excess_most[b]);
                $display("FIGURE restart_window_differences_b%0d %0d", b, window_differences[b]);
                $display("FIGURE unknown_outputs_b%0d %0d", b, unknown_branch[b]);
                $display("FIGURE stops_b%0d running %0d solver_read %0d block_close %0d restore %0d wake_aborted %0d", b,
                         stops_running[b], stops_solver[b], stops_close[b], stops_restore[b], stops_aborted[b]);
            end
            $display("FIGURE unknown_outputs_top %0d", unknown_top);
            $display("FIGURE unknown_scan_out_cycles %0d", unknown_scan);
            if (excess_worst >= 0) begin
                $display("FIGURE restart_excess_samples %0d", excess_worst);
            end
            $display("FIGURE clk_dsp_cycles %0d", edge_now(0));
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: %0d errors", errors);
            end
            $finish;
        end
    endtask

endmodule
