module cov_banks (
    input         clk,
    input         rst_n,
    input         active_bank,
    input         engine_enable,
    input         engine_write,
    input  [7:0]  engine_address,
    input  [63:0] engine_write_data,
    output [63:0] engine_read_data,
    input         solver_enable,
    input  [7:0]  solver_address,
    output        solver_valid,
    output [63:0] solver_data
);

    wire [63:0] bank0_data;
    wire [63:0] bank1_data;
    reg  [63:0] bank0_capture;
    reg  [63:0] bank1_capture;
    reg         solver_read;
    reg         solver_bank;
    reg         solver_capture;
    reg         solver_capture_bank;

    // the engine owns the active bank, the solver reads the closed one
    wire bank0_engine = ~active_bank;
    wire bank1_engine = active_bank;

    sram_256x64 u_bank0 (
        .clk       (clk),
        .enable    (bank0_engine ? engine_enable : solver_enable),
        .write     (bank0_engine & engine_write),
        .address   (bank0_engine ? engine_address : solver_address),
        .write_data(engine_write_data),
        .read_data (bank0_data)
    );

    sram_256x64 u_bank1 (
        .clk       (clk),
        .enable    (bank1_engine ? engine_enable : solver_enable),
        .write     (bank1_engine & engine_write),
        .address   (bank1_engine ? engine_address : solver_address),
        .write_data(engine_write_data),
        .read_data (bank1_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_capture <= 64'd0;
            bank1_capture <= 64'd0;
        end else begin
            bank0_capture <= bank0_data;
            bank1_capture <= bank1_data;
        end
    end

    assign engine_read_data = active_bank ? bank1_capture : bank0_capture;

    // solver read, two cycles from the macro pins to the capture output
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solver_read <= 1'b0;
            solver_bank <= 1'b0;
            solver_capture <= 1'b0;
            solver_capture_bank <= 1'b0;
        end else begin
            solver_read <= solver_enable;
            solver_bank <= ~active_bank;
            solver_capture <= solver_read;
            solver_capture_bank <= solver_bank;
        end
    end

    assign solver_valid = solver_capture;
    assign solver_data = solver_capture_bank ? bank1_capture : bank0_capture;

endmodule
