module scan_shift_tb;

`include "scan_chains.svh"

    // 25 MHz shift clock on every clock port
    localparam time HALF_PERIOD = 20ns;
    localparam int REPORTED_ERRORS = 20;

    logic [CLOCKS-1:0] clocks = '0;
    logic              rst_n = 1'b1;
    logic              test_mode = 1'b1;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    scan_harness harness (
        .clocks   (clocks),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // expected content of each chain, position 0 next to scan_in
    bit [LONGEST-1:0] value [CHAINS];
    bit [LONGEST-1:0] known [CHAINS];
    int               checked [CHAINS];
    int               failed [CHAINS];
    int               errors = 0;
    int               shifts = 0;
    string            phase = "";
    bit [CHAINS-1:0]  observed;
    bit [31:0]        random_state [CHAINS];

    // restart-hold flops held at one value while the other chains shift
    int               hold_chains = 0;
    int               held_shifts [2];

    function automatic bit random_bit(int chain);
        bit [31:0] x = random_state[chain];
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        random_state[chain] = x;
        return x[0];
    endfunction

    function automatic bit holds_at(bit level);
        for (int c = 0; c < CHAINS; c++) begin
            if (HOLD_MASK[c] != '0) begin
                if ((known[c] & HOLD_MASK[c]) != HOLD_MASK[c]) begin
                    return 1'b0;
                end
                if ((value[c] & HOLD_MASK[c]) != (level ? HOLD_MASK[c] : '0)) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // compare every chain output with the model, then shift the chains of the given domains
    task automatic shift(input bit [CLOCKS-1:0] domains, input bit [CHAINS-1:0] data);
        scan_in = data;
        #(HALF_PERIOD);
        observed = scan_out;
        for (int c = 0; c < CHAINS; c++) begin
            if (known[c][LENGTH[c] - 1]) begin
                checked[c]++;
                if (scan_out[c] !== (value[c][LENGTH[c] - 1] ^ OUTPUT_INVERT[c])) begin
                    failed[c]++;
                    errors++;
                    if (errors <= REPORTED_ERRORS) begin
                        $display("SCAN FAIL chain %0d (%s) %s shift %0d: scan_out %b, expected %b", c,
                                 CLOCK_NAME[DOMAIN[c]], phase, shifts, scan_out[c],
                                 value[c][LENGTH[c] - 1] ^ OUTPUT_INVERT[c]);
                    end
                end
            end
        end
        if (hold_chains != 0 && domains == '1) begin
            if (holds_at(1'b0)) begin
                held_shifts[0]++;
            end
            if (holds_at(1'b1)) begin
                held_shifts[1]++;
            end
        end
        clocks = domains;
        #(HALF_PERIOD);
        clocks = '0;
        for (int c = 0; c < CHAINS; c++) begin
            if (domains[DOMAIN[c]]) begin
                value[c] = ((value[c] << 1) | LONGEST'(data[c])) ^ INVERT_MASK[c];
                known[c] = (known[c] << 1) | LONGEST'(1);
            end
        end
        shifts++;
    endtask

    task automatic shift_all(input bit [CHAINS-1:0] data);
        shift('1, data);
    endtask

    function automatic bit [CHAINS-1:0] random_word();
        bit [CHAINS-1:0] word;
        for (int c = 0; c < CHAINS; c++) begin
            word[c] = random_bit(c);
        end
        return word;
    endfunction

    // marker: one 1 after zeros must reach scan_out after exactly the chain's length
    task automatic measure_lengths();
        int seen [CHAINS];
        phase = "marker";
        for (int c = 0; c < CHAINS; c++) begin
            seen[c] = -1;
        end
        for (int n = 0; n <= LONGEST; n++) begin
            shift_all(n == 0 ? '1 : '0);
            for (int c = 0; c < CHAINS; c++) begin
                if (seen[c] < 0 && n > 0 && (observed[c] ^ OUTPUT_INVERT[c])) begin
                    seen[c] = n;
                end
            end
        end
        for (int c = 0; c < CHAINS; c++) begin
            if (seen[c] == LENGTH[c]) begin
                $display("SCAN chain %0d (%s): length %0d in the netlist, marker seen at scan_out after %0d shifts",
                         c, CLOCK_NAME[DOMAIN[c]], LENGTH[c], seen[c]);
            end else if (seen[c] < 0) begin
                errors++;
                $display("SCAN FAIL chain %0d (%s): length %0d, marker not seen at scan_out within %0d shifts", c,
                         CLOCK_NAME[DOMAIN[c]], LENGTH[c], LONGEST);
            end else begin
                errors++;
                $display("SCAN FAIL chain %0d (%s): length %0d, marker seen at scan_out after %0d shifts", c,
                         CLOCK_NAME[DOMAIN[c]], LENGTH[c], seen[c]);
            end
        end
    endtask

    task automatic run_pattern(input string name, input int count);
        bit [CHAINS-1:0] word;
        phase = name;
        for (int n = 0; n < count; n++) begin
            for (int c = 0; c < CHAINS; c++) begin
                case (name)
                    "zeros": word[c] = 1'b0;
                    "ones": word[c] = 1'b1;
                    "0011": word[c] = 1'((n + c) >> 1);
                    default: word[c] = random_bit(c);
                endcase
            end
            shift_all(word);
        end
    endtask

    // the chains holding restart-hold flops get a constant level, every other chain random data
    task automatic run_hold(input bit level, input int count);
        bit [CHAINS-1:0] word;
        phase = level ? "hold 1" : "hold 0";
        for (int n = 0; n < count; n++) begin
            word = random_word();
            for (int c = 0; c < CHAINS; c++) begin
                if (HOLD_MASK[c] != '0) begin
                    word[c] = level;
                end
            end
            shift_all(word);
        end
    endtask

    int hold_load;
    int other_longest;

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            random_state[c] = 32'h9e3779b9 ^ (c * 32'h85ebca6b);
            value[c] = '0;
            known[c] = '0;
            checked[c] = 0;
            failed[c] = 0;
        end

        // shift mode
        test_mode = 1'b1;
        scan_en = 1'b1;
        rst_n = 1'b1;
        #(4 * HALF_PERIOD);

        // fill, marker and fixed patterns
        run_pattern("zeros", LONGEST);
        measure_lengths();
        run_pattern("0011", LONGEST);
        run_pattern("random", LONGEST);

        // DR-4: restart-hold flops loaded with 0 and with 1 while the partitions' chains shift
        hold_load = 0;
        other_longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (HOLD_MASK[c] != '0) begin
                hold_chains++;
                for (int p = 0; p < LENGTH[c]; p++) begin
                    if (HOLD_MASK[c][p] && p + 1 > hold_load) begin
                        hold_load = p + 1;
                    end
                end
            end else if (LENGTH[c] > other_longest) begin
                other_longest = LENGTH[c];
            end
        end
        if (hold_chains != 0) begin
            run_hold(1'b0, hold_load + other_longest);
            run_hold(1'b1, hold_load + other_longest);
            run_hold(1'b0, hold_load + other_longest);
            for (int level = 0; level < 2; level++) begin
                $display("SCAN restart-hold flops all at %0d during %0d shifts of every chain", level,
                         held_shifts[level]);
                if (held_shifts[level] < other_longest) begin
                    errors++;
                    $display("SCAN FAIL restart-hold flops at %0d for %0d shifts, fewer than %0d", level,
                             held_shifts[level], other_longest);
                end
            end
        end else begin
            $display("SCAN no restart-hold flop at this level");
        end

        // each domain shifts on its own clock port alone
        phase = "one domain";
        for (int k = 0; k < CLOCKS; k++) begin
            shift(CLOCKS'(1) << k, random_word());
            shift(CLOCKS'(1) << k, random_word());
        end
        run_pattern("random", LONGEST);

        // reset bypass: a pulse on rst_n clears every flop with a reset, and shifting resumes at once
        run_pattern("ones", LONGEST);
        phase = "reset pulse";
        #(HALF_PERIOD);
        rst_n = 1'b0;
        #(HALF_PERIOD);
        rst_n = 1'b1;
        for (int c = 0; c < CHAINS; c++) begin
            value[c] &= ~RESET_MASK[c];
            known[c] |= RESET_MASK[c];
        end
        run_pattern("after reset", LONGEST);

        for (int c = 0; c < CHAINS; c++) begin
            $display("SCAN chain %0d (%s): length %0d, %0d bits checked, %0d wrong", c, CLOCK_NAME[DOMAIN[c]],
                     LENGTH[c], checked[c], failed[c]);
            if (checked[c] < 4 * LENGTH[c]) begin
                errors++;
                $display("SCAN FAIL chain %0d: only %0d bits checked", c, checked[c]);
            end
        end
        $display("SCAN %0d shifts, %0d errors", shifts, errors);
        if (errors != 0) begin
            $fatal(1, "SCAN FAIL");
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
