// Register port with its four-phase handshake, the register map and the partition register buses.
module lbs_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   cnt,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,

    output reg  [3:0]   rb_valid,   // to partition p at bit p
    output reg  [3:0]   rb_we,
    output reg  [7:0]   rb_addr,
    input  wire [127:0] rb_rdata    // from partition p at bits 32p+31:32p
);

    localparam [31:0] ID_VALUE = 32'h4C42_5301;

    // Cycles from rb_valid in the top's output register to the counter in the
    // top's input register are 3 (partition pin register, counter register,
    // top register). Two more are waited in case the partition adds a stage.
    localparam [2:0] RB_WAIT = 3'd5;

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_ISSUE = 2'd1;
    localparam [1:0] STATE_WAIT  = 2'd2;
    localparam [1:0] STATE_ACK   = 2'd3;

    // REQUEST SYNCHRONIZER
    wire req_sync;

    lbs_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk      (clk),
        .data_in  (reg_req),
        .data_out (req_sync)
    );

    // REGISTER BUS INPUT REGISTERS
    reg [127:0] rb_rdata_q;

    always @(posedge clk) begin
        rb_rdata_q <= rb_rdata;
    end

    // ACCESS DECODE
    reg  [1:0]  state;
    reg  [2:0]  wait_count;
    reg         access_we;
    reg  [11:0] access_addr;
    reg  [31:0] access_wdata;
    reg  [31:0] scratch;

    wire [1:0]  access_port = access_addr[3:2];
    wire        hit_id      = (access_addr == 12'h000);
    wire        hit_scratch = (access_addr == 12'h001);
    wire        hit_slot    = (access_addr == 12'h002);
    wire        hit_counter = (access_addr[11:4] == 8'h01) && (access_addr[1:0] != 2'd3);

    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (hit_id) begin
            read_value = ID_VALUE;
        end
        if (hit_scratch) begin
            read_value = scratch;
        end
        if (hit_slot) begin
            read_value = {28'd0, cnt};
        end
        if (hit_counter) begin
            read_value = rb_rdata_q[32*access_port +: 32];
        end
    end

    // HANDSHAKE
    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            wait_count   <= 3'd0;
            access_we    <= 1'b0;
            access_addr  <= 12'd0;
            access_wdata <= 32'd0;
            scratch      <= 32'd0;
            rb_valid     <= 4'd0;
            rb_we        <= 4'd0;
            rb_addr      <= 8'd0;
        end else begin
            rb_valid <= 4'd0;

            case (state)
                STATE_IDLE: begin
                    // An acknowledge still high belongs to an access already served.
                    if (req_sync && !reg_ack) begin
                        access_we    <= reg_we;
                        access_addr  <= reg_addr;
                        access_wdata <= reg_wdata;
                        state        <= STATE_ISSUE;
                    end
                end

                STATE_ISSUE: begin
                    // Every partition sees the same address and write flag, and only
                    // the addressed one sees rb_valid.
                    if (hit_counter) begin
                        rb_valid[access_port] <= 1'b1;
                        rb_we                 <= {4{access_we}};
                        rb_addr               <= {4{access_addr[1:0]}};
                    end
                    if (hit_scratch && access_we) begin
                        scratch <= access_wdata;
                    end
                    wait_count <= RB_WAIT;
                    state      <= STATE_WAIT;
                end

                STATE_WAIT: begin
                    if (wait_count == 3'd0) begin
                        state <= STATE_ACK;
                    end else begin
                        wait_count <= wait_count - 3'd1;
                    end
                end

                STATE_ACK: begin
                    if (!req_sync) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // ACKNOWLEDGE AND READ DATA
    // A core reset leaves both as they are while the synchronized request is high, so an
    // acknowledge that the master may have seen stays up until it lowers reg_req, and the access
    // is not served again. reg_ack rises only while the synchronized request is high, and falls
    // whenever it is low. reg_rdata is loaded one cycle before reg_ack rises.
    always @(posedge clk) begin
        if (!req_sync) begin
            reg_ack <= 1'b0;
        end else if (rst_n && state == STATE_ACK) begin
            reg_ack <= 1'b1;
        end
        if (!rst_n && !req_sync) begin
            reg_rdata <= 32'd0;
        end else if (rst_n && state == STATE_WAIT && wait_count == 3'd0) begin
            reg_rdata <= access_we ? 32'd0 : read_value;
        end
    end

endmodule
