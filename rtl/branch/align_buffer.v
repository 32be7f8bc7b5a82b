module align_buffer (
    input             clk,
    input             rst_n,
    input             run,
    input             start,
    input             accept,
    input      [4:0]  phase,
    input             shadow_slot,
    input      [8:0]  delay_active,
    input      [8:0]  delay_next,
    input             fifo_valid,
    input      [31:0] fifo_data,
    output            fifo_pop,
    output reg        sample_valid,
    output reg        sample_last,
    output reg        sample_shadow,
    output     [31:0] sample_data,
    output reg        late
);

    localparam signed [10:0] BACKLOG_MAX = 11'sh3ff;
    localparam signed [10:0] BACKLOG_MIN = 11'sh400;

    reg        [8:0]  write_address;
    reg        [8:0]  target_address;
    reg        [9:0]  target_count;
    reg signed [10:0] backlog;
    reg               read_pending;
    reg               last_pending;
    reg               shadow_pending;
    reg               zero_pending;
    reg               zero_sample;
    reg        [31:0] buffer_capture;
    wire       [31:0] buffer_data;

    // current-delay samples are read in phases 1 to 4 and shadow samples in 8 to 11, newest first;
    // the gap keeps the two Farrow jobs apart, and aux words are written in the free phases
    wire       primary_read = phase >= 5'd1 && phase <= 5'd4;
    wire       shadow_read = shadow_slot && phase >= 5'd8 && phase <= 5'd11;
    wire       read = primary_read | shadow_read;
    wire [1:0] offset = phase[1:0] - (shadow_read ? 2'd0 : 2'd1);
    wire [8:0] delay = shadow_read ? delay_next : delay_active;

    // index validity
    wire        [9:0]  distance = {1'b0, delay} + {8'd0, offset} - 10'd1;
    wire signed [10:0] distance_signed = {1'b0, distance};
    wire               before_start = target_count < distance;
    wire               not_arrived = backlog >= distance_signed;
    wire        [8:0]  read_address = target_address - distance[8:0];

    // aux words wait for a phase without a read
    wire write = run & fifo_valid & ~read;

    assign fifo_pop = fifo_valid & (write | ~run);

    sram_512x32 u_buffer (
        .clk       (clk),
        .enable    (read | write),
        .write     (write),
        .address   (write ? write_address : read_address),
        .write_data(fifo_data),
        .read_data (buffer_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_capture <= 32'd0;
        end else begin
            buffer_capture <= buffer_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            last_pending <= 1'b0;
            shadow_pending <= 1'b0;
            zero_pending <= 1'b0;
            sample_valid <= 1'b0;
            sample_last <= 1'b0;
            sample_shadow <= 1'b0;
            zero_sample <= 1'b0;
            late <= 1'b0;
        end else begin
            read_pending <= read;
            last_pending <= read && offset == 2'd3;
            shadow_pending <= shadow_read;
            zero_pending <= before_start | not_arrived;
            sample_valid <= read_pending;
            sample_last <= last_pending;
            sample_shadow <= shadow_pending;
            zero_sample <= zero_pending;
            late <= read & ~before_start & not_arrived;
        end
    end

    assign sample_data = zero_sample ? 32'd0 : buffer_capture;

    // stream counters, restarted by run rising
    wire        [8:0]  write_base = start ? 9'd0 : write_address;
    wire        [8:0]  target_base = start ? 9'd0 : target_address;
    wire        [9:0]  count_base = start ? 10'd0 : target_count;
    wire signed [10:0] backlog_base = start ? 11'sd0 : backlog;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 9'd0;
            target_address <= 9'd0;
            target_count <= 10'd0;
            backlog <= 11'sd0;
        end else begin
            write_address <= write_base + {8'd0, write};
            target_address <= target_base + {8'd0, accept};
            if (accept && count_base != 10'd1023) begin
                target_count <= count_base + 10'd1;
            end else begin
                target_count <= count_base;
            end
            if (accept && !write && backlog_base != BACKLOG_MAX) begin
                backlog <= backlog_base + 11'sd1;
            end else if (write && !accept && backlog_base != BACKLOG_MIN) begin
                backlog <= backlog_base - 11'sd1;
            end else begin
                backlog <= backlog_base;
            end
        end
    end

endmodule
