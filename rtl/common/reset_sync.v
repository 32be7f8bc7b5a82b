module reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst_n_sync
);

    reg meta;
    reg sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    // scan bypass so every asynchronous reset follows the pin in test mode
    assign rst_n_sync = test_mode ? rst_n : sync;

endmodule
