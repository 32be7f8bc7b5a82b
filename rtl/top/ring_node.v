module ring_node (
    input             clk_ring,
    input             rst_ring_n,
    input      [7:0]  ring_in,
    input             ring_in_frame,
    output     [7:0]  ring_out,
    output            ring_out_frame,

    input             clk_dsp,
    input             rst_dsp_n,
    output reg        access,
    output reg        access_write,
    output reg [7:0]  access_address,
    output reg [31:0] access_write_data,
    input             access_done,
    input      [31:0] access_read_data
);

    localparam [5:0] NODE_ID = 6'd1;
    localparam [2:0] IDLE_POSITION = 3'd6;

    // ring domain
    reg  [62:0] line;
    reg  [7:0]  out_byte;
    reg         out_frame;
    reg  [2:0]  in_position;
    reg  [2:0]  out_position;
    reg         in_accept;
    reg         in_write;
    reg         out_accept;
    reg         out_read;
    reg  [31:0] out_data;
    reg         request_toggle;
    reg         request_write;
    reg  [7:0]  request_address;
    reg  [31:0] request_data;
    reg         acknowledge_seen;
    reg  [31:0] read_capture;
    wire        acknowledge_sync;
    wire        dsp_alive_sync;

    // dsp domain
    reg         dsp_alive;
    reg         request_seen;
    reg         acknowledge_toggle;
    reg  [31:0] read_hold;
    wire        request_sync;

    wire [7:0]  first_byte = line[7:0];
    wire        first_frame = line[8];
    wire [7:0]  last_byte = line[61:54];
    wire        last_frame = line[62];

    // stage one holds the byte at in_position, stage seven the byte at out_position
    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            line <= 63'd0;
            in_position <= IDLE_POSITION;
            out_position <= IDLE_POSITION;
        end else begin
            line <= {line[53:0], ring_in_frame, ring_in};
            if (ring_in_frame) begin
                in_position <= 3'd0;
            end else if (in_position != IDLE_POSITION) begin
                in_position <= in_position + 3'd1;
            end
            if (line[53]) begin
                out_position <= 3'd0;
            end else if (out_position != IDLE_POSITION) begin
                out_position <= out_position + 3'd1;
            end
        end
    end

    // frame decode and request
    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            in_accept <= 1'b0;
            in_write <= 1'b0;
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= 8'd0;
            request_data <= 32'd0;
        end else begin
            if (first_frame) begin
                in_accept <= (first_byte[5:0] == NODE_ID) && !first_byte[6] && dsp_alive_sync;
                in_write <= first_byte[7];
            end
            if (in_accept) begin
                case (in_position)
                    3'd1: begin
                        request_address <= first_byte;
                        if (!in_write) begin
                            request_write <= 1'b0;
                            request_toggle <= ~request_toggle;
                        end
                    end
                    3'd2, 3'd3, 3'd4: begin
                        if (in_write) begin
                            request_data <= {request_data[23:0], first_byte};
                        end
                    end
                    3'd5: begin
                        if (in_write) begin
                            request_data <= {request_data[23:0], first_byte};
                            request_write <= 1'b1;
                            request_toggle <= ~request_toggle;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // the reply must be captured before byte 1 of the frame leaves, which holds for clk_dsp above about 70 MHz
    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            acknowledge_seen <= 1'b0;
            read_capture <= 32'd0;
        end else if (acknowledge_sync != acknowledge_seen) begin
            acknowledge_seen <= acknowledge_sync;
            read_capture <= read_hold;
        end
    end

    // output stage
    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            out_byte <= 8'd0;
            out_frame <= 1'b0;
            out_accept <= 1'b0;
            out_read <= 1'b0;
            out_data <= 32'd0;
        end else begin
            out_frame <= last_frame;
            case (out_position)
                3'd0: begin
                    out_byte <= in_accept ? (last_byte | 8'h40) : last_byte;
                    out_accept <= in_accept;
                    out_read <= !in_write;
                end
                3'd1: begin
                    out_byte <= last_byte;
                    out_data <= read_capture;
                end
                3'd2: out_byte <= (out_accept && out_read) ? out_data[31:24] : last_byte;
                3'd3: out_byte <= (out_accept && out_read) ? out_data[23:16] : last_byte;
                3'd4: out_byte <= (out_accept && out_read) ? out_data[15:8] : last_byte;
                3'd5: out_byte <= (out_accept && out_read) ? out_data[7:0] : last_byte;
                default: out_byte <= 8'd0;
            endcase
        end
    end

    assign ring_out = out_byte;
    assign ring_out_frame = out_frame;

    sync_2ff u_alive_sync (
        .clk  (clk_ring),
        .rst_n(rst_ring_n),
        .d    (dsp_alive),
        .q    (dsp_alive_sync)
    );

    sync_2ff u_acknowledge_sync (
        .clk  (clk_ring),
        .rst_n(rst_ring_n),
        .d    (acknowledge_toggle),
        .q    (acknowledge_sync)
    );

    // dsp side of the handshake
    sync_2ff u_request_sync (
        .clk  (clk_dsp),
        .rst_n(rst_dsp_n),
        .d    (request_toggle),
        .q    (request_sync)
    );

    always @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            dsp_alive <= 1'b0;
            request_seen <= 1'b0;
            access <= 1'b0;
            access_write <= 1'b0;
            access_address <= 8'd0;
            access_write_data <= 32'd0;
            acknowledge_toggle <= 1'b0;
            read_hold <= 32'd0;
        end else begin
            dsp_alive <= 1'b1;
            request_seen <= request_sync;
            access <= request_sync != request_seen;
            if (request_sync != request_seen) begin
                access_write <= request_write;
                access_address <= request_address;
                access_write_data <= request_data;
            end
            if (access_done) begin
                read_hold <= access_read_data;
                acknowledge_toggle <= ~acknowledge_toggle;
            end
        end
    end

endmodule
