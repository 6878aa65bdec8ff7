// Ring node on clk_ring.
// Every byte leaves two cycles after it arrives. Packets are parsed by position
// after the header, since address and data bytes may have bit 7 clear. A WRITE
// or READ for this node is held and handed to clk_core with a four-phase request
// and acknowledge, and COLLECT leaves as a RESPONSE carrying the node's status.
// The result of a finished command is recorded when the core's completion
// toggle changes, but never while a RESPONSE body is going out.
module spr_ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,
    input  logic        core_rst_n,
    output logic        command_request,
    output logic        command_write,
    output logic [15:0] command_address,
    output logic [63:0] command_data,
    input  logic        command_acknowledge,
    input  logic        command_done,
    input  logic [15:0] finished_address,
    input  logic [63:0] response_data
);

    localparam logic [2:0] OP_WRITE = 3'd1;
    localparam logic [2:0] OP_READ = 3'd2;
    localparam logic [2:0] OP_COLLECT = 3'd3;
    localparam logic [2:0] OP_RESPONSE = 3'd4;

    logic [7:0]  ring_byte;
    logic [3:0]  body_count;
    logic        body_forward;
    logic        body_collect;
    logic        capturing;
    logic        dropped;
    logic        header;
    logic [2:0]  op;
    logic [3:0]  hop;
    logic        for_node;
    logic        command_op;
    logic        last_byte;
    logic        busy;
    logic        core_running;
    logic        acknowledge_synchronized;
    logic        done_synchronized;
    logic        done_seen;
    logic        sending_response;
    logic        finished;
    logic [3:0]  status;
    logic [7:0]  response_byte;
    logic [7:0]  out_next;
    logic        capture_clock;
    logic        result_clock;
    logic [15:0] last_address;
    logic [63:0] read_result;

    // Crossings from clk_core
    spr_synchronizer u_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(command_acknowledge),
        .data_out(acknowledge_synchronized)
    );

    // The completion toggle's synchronizer and its copy are never reset, so
    // that a command finished during a ring reset is still recorded.
    spr_synchronizer u_done_sync (
        .clk(clk),
        .rst_n(1'b1),
        .data_in(command_done),
        .data_out(done_synchronized)
    );

    spr_synchronizer u_core_state_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(core_rst_n),
        .data_out(core_running)
    );

    assign busy = command_request | acknowledge_synchronized;
    assign sending_response = body_collect & (body_count != 4'd0);
    assign finished = (done_synchronized ^ done_seen) & ~sending_response;
    assign status = {busy, dropped, ~core_running, 1'b0};

    // Packet decode
    assign header = (body_count == 4'd0) & ring_byte[7];
    assign op = ring_byte[6:4];
    assign hop = ring_byte[3:0];
    assign for_node = (hop == 4'd0) & (op != OP_RESPONSE);
    assign command_op = (op == OP_WRITE) | (op == OP_READ);
    assign last_byte = body_count == 4'd1;

    // RESPONSE body: last finished address, then the read data
    always_comb begin
        case (body_count)
            4'd10:   response_byte = last_address[15:8];
            4'd9:    response_byte = last_address[7:0];
            4'd8:    response_byte = read_result[63:56];
            4'd7:    response_byte = read_result[55:48];
            4'd6:    response_byte = read_result[47:40];
            4'd5:    response_byte = read_result[39:32];
            4'd4:    response_byte = read_result[31:24];
            4'd3:    response_byte = read_result[23:16];
            4'd2:    response_byte = read_result[15:8];
            default: response_byte = read_result[7:0];
        endcase
    end

    // Byte forwarded two cycles after arrival, idle in place of a consumed byte
    always_comb begin
        if (body_count != 4'd0) begin
            if (body_forward) begin
                out_next = ring_byte;
            end else if (body_collect) begin
                out_next = response_byte;
            end else begin
                out_next = 8'd0;
            end
        end else if (!ring_byte[7]) begin
            out_next = ring_byte;
        end else if (!for_node) begin
            out_next = (op == OP_RESPONSE) ? ring_byte : {ring_byte[7:4], hop - 4'd1};
        end else if (op == OP_COLLECT) begin
            out_next = {1'b1, OP_RESPONSE, status};
        end else begin
            out_next = 8'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_byte <= 8'd0;
            ring_out <= 8'd0;
        end else begin
            ring_byte <= ring_in;
            ring_out <= out_next;
        end
    end

    // Packet state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            body_count <= 4'd0;
            body_forward <= 1'b0;
            body_collect <= 1'b0;
            capturing <= 1'b0;
        end else if (header) begin
            body_count <= 4'd10;
            body_forward <= ~for_node;
            body_collect <= for_node & (op == OP_COLLECT);
            capturing <= for_node & command_op & ~busy;
        end else if (body_count != 4'd0) begin
            body_count <= body_count - 4'd1;
            if (last_byte) begin
                capturing <= 1'b0;
            end
        end
    end

    // Request, dropped flag and completion
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_request <= 1'b0;
            dropped <= 1'b0;
        end else begin
            if (acknowledge_synchronized) begin
                command_request <= 1'b0;
            end else if (capturing && last_byte && core_running) begin
                command_request <= 1'b1;
            end
            if (header && for_node && op == OP_COLLECT) begin
                dropped <= 1'b0;
            end else if (header && for_node && command_op && busy) begin
                dropped <= 1'b1;
            end else if (capturing && last_byte && (acknowledge_synchronized || !core_running)) begin
                dropped <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!sending_response) begin
            done_seen <= done_synchronized;
        end
    end

    // Held command, never reset so that a ring reset cannot change what the core reads
    always_ff @(posedge clk) begin
        if (header && for_node && command_op && !busy) begin
            command_write <= op == OP_WRITE;
        end
    end

    spr_clock_gate u_capture_gate (
        .clock_in(clk),
        .enable(capturing),
        .test_enable(scan_en),
        .clock_out(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        command_address <= {command_address[7:0], command_data[63:56]};
        command_data <= {command_data[55:0], ring_byte};
    end

    // Result of the last finished command
    spr_clock_gate u_result_gate (
        .clock_in(clk),
        .enable(finished),
        .test_enable(scan_en),
        .clock_out(result_clock)
    );

    always_ff @(posedge result_clock) begin
        last_address <= finished_address;
        read_result <= response_data;
    end

endmodule
