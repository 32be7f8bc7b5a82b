`include "tnc_defines.vh"

module tnc_regs #(
    parameter TAPS = `TNC_TAPS
) (
    input             clk,
    input             rst_n,

    input             access,
    input             access_write,
    input      [7:0]  access_address,
    input      [31:0] access_write_data,
    output reg        access_done,
    output reg [31:0] access_read_data,

    output reg [3:0]  run_request,
    output reg [1:0]  updates_code,
    output reg        track_enable,
    output reg [7:0]  track_step,

    input      [3:0]  state_running,
    input      [3:0]  state_stopped,
    input      [3:0]  branch_ready,
    input      [3:0]  late_pulse,
    input      [3:0]  overflow_pulse,

    output reg        tap_read,
    output reg        tap_write,
    output reg        delay_write,
    output reg [1:0]  tap_branch,
    output reg [3:0]  tap_index,
    output reg [31:0] tap_write_data,
    output reg [8:0]  delay_write_int,
    output reg [7:0]  delay_write_mu,
    input      [31:0] tap_read_data,
    input      [35:0] committed_delay_flat,
    input      [31:0] committed_mu_flat,
    input      [63:0] blocks_flat
);

    localparam [31:0] ID_VALUE = 32'h544E4301;
    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_RUN = 8'h01;
    localparam [7:0] ADDRESS_STATE = 8'h02;
    localparam [7:0] ADDRESS_STICKY = 8'h03;
    localparam [7:0] ADDRESS_CONFIG = 8'h04;
    localparam [7:0] STEP_RESET = 8'd32;
    localparam [8:0] DELAY_MIN = 9'd5;
    localparam [8:0] DELAY_MAX = 9'd500;
    localparam [3:0] TAPS_COUNT = TAPS;

    reg  [7:0]  sticky;
    reg  [31:0] read_value;
    reg  [2:0]  access_staged;
    reg  [1:0]  tap_pending;
    reg  [31:0] staged_value;

    // decode
    wire        is_delay = access_address[7:2] == 6'b000100;
    wire        is_blocks = access_address[7:2] == 6'b000101;
    wire        is_tap = access_address[7:6] == 2'b01;
    wire [1:0]  register_branch = is_tap ? access_address[5:4] : access_address[1:0];
    wire        tap_exists = access_address[3:0] < TAPS_COUNT;
    wire        branch_stopped = state_stopped[register_branch];

    wire write_run = access && access_write && (access_address == ADDRESS_RUN);
    wire write_sticky = access && access_write && (access_address == ADDRESS_STICKY);
    wire write_config = access && access_write && (access_address == ADDRESS_CONFIG);

    wire [8:0]  clamped_delay = (access_write_data[8:0] < DELAY_MIN) ? DELAY_MIN :
                                (access_write_data[8:0] > DELAY_MAX) ? DELAY_MAX : access_write_data[8:0];

    // tap store requests, registered
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_read <= 1'b0;
            tap_write <= 1'b0;
            delay_write <= 1'b0;
            tap_branch <= 2'd0;
            tap_index <= 4'd0;
            tap_write_data <= 32'd0;
            delay_write_int <= DELAY_MIN;
            delay_write_mu <= 8'd0;
        end else begin
            tap_read <= access && !access_write && is_tap && tap_exists;
            tap_write <= access && access_write && is_tap && tap_exists && branch_stopped;
            delay_write <= access && access_write && is_delay && branch_stopped;
            if (access) begin
                tap_branch <= register_branch;
                tap_index <= access_address[3:0];
                tap_write_data <= access_write_data;
                delay_write_int <= clamped_delay;
                delay_write_mu <= access_write_data[23:16];
            end
        end
    end

    always @* begin
        if (is_delay) begin
            read_value = {8'd0, committed_mu_flat[8*register_branch +: 8], 7'd0, committed_delay_flat[9*register_branch +: 9]};
        end else if (is_blocks) begin
            read_value = {16'd0, blocks_flat[16*register_branch +: 16]};
        end else begin
            case (access_address)
                ADDRESS_ID: read_value = ID_VALUE;
                ADDRESS_RUN: read_value = {28'd0, run_request};
                // A stopped branch is held in reset, so its ready bit reads 0 in STOPPED. The
                // port register of ready falls only one edge after the reset clears the port.
                ADDRESS_STATE: read_value = {20'd0, branch_ready & ~state_stopped, state_stopped, state_running};
                ADDRESS_STICKY: read_value = {24'd0, sticky};
                ADDRESS_CONFIG: read_value = {8'd0, track_step, 7'd0, track_enable, 6'd0, updates_code};
                default: read_value = 32'd0;
            endcase
        end
    end

    // control registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_request <= 4'd0;
            updates_code <= 2'd0;
            track_enable <= 1'b0;
            track_step <= STEP_RESET;
        end else begin
            if (write_run) begin
                run_request <= access_write_data[3:0];
            end
            if (write_config) begin
                updates_code <= access_write_data[1:0];
                track_enable <= access_write_data[8];
                track_step <= access_write_data[23:16];
            end
        end
    end

    // a status pulse in the cycle of a clear keeps its bit set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 8'd0;
        end else if (write_sticky) begin
            sticky <= (sticky & ~access_write_data[7:0]) | {overflow_pulse, late_pulse};
        end else begin
            sticky <= sticky | {overflow_pulse, late_pulse};
        end
    end

    // read data four cycles after the access: the request register and two cycles in the tap store;
    // the other registers are sampled two cycles after the access, which the ring cannot tell apart
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_staged <= 3'd0;
            tap_pending <= 2'd0;
            staged_value <= 32'd0;
            access_done <= 1'b0;
            access_read_data <= 32'd0;
        end else begin
            access_staged <= {access_staged[1:0], access};
            tap_pending <= {tap_pending[0], tap_read};
            staged_value <= read_value;
            access_done <= access_staged[2];
            if (access_staged[2]) begin
                access_read_data <= tap_pending[1] ? tap_read_data : staged_value;
            end
        end
    end

endmodule
