module reset_sync #(
    parameter STAGES = 2
) (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst_n_sync
);

    reg              meta;
    reg [STAGES-2:0] sync;

    wire [STAGES-1:0] stages = {sync, meta};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            sync <= {(STAGES-1){1'b0}};
        end else begin
            meta <= 1'b1;
            sync <= stages[STAGES-2:0];
        end
    end

    // scan bypass so every asynchronous reset follows the pin in test mode
    assign rst_n_sync = test_mode ? rst_n : stages[STAGES-1];

endmodule
