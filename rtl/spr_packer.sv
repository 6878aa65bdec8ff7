// Packer from the filter's subpixels to 40-bit output beats on clk_quarter.
// Four subpixels make a beat, which waits in a four-beat FIFO and then in a
// staging register until the next clk_quarter edge takes it. A beat that
// completes while the FIFO is empty skips it, into staging or, on a clk_quarter
// edge, straight into the output register. The first beat of a line may enter
// staging from the seventeenth edge after e0 and the output from the eighteenth,
// so it leaves on the first clk_quarter edge at or after e0 + 18. Staging changes
// only on edges that are not clk_quarter edges, and the output holds zeros on
// edges without a beat.
module spr_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clk_quarter,
    input  logic        quarter_rst_n,
    input  logic        quarter_edge_next,
    input  logic        run,
    input  logic        line_go,
    input  logic        line_abort,
    input  logic        subpixel_valid,
    input  logic [9:0]  subpixel_value,
    output logic        line_active,
    output logic [39:0] out_data,
    output logic        out_valid,
    output logic        out_line
);

    localparam logic [4:0] FIRST_BEAT_WAIT = 5'd15;

    logic        clear;
    logic [29:0] assembly;
    logic [1:0]  assembly_count;
    logic        first_pending;
    logic        complete;
    logic        beat_done;
    logic [40:0] beat_now;
    logic        fifo_empty;
    logic        bypass;
    logic        direct;
    logic        send_open;
    logic        staging_pending;
    logic        push;
    logic        pop;
    logic [40:0] fifo_entry [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  fifo_count;
    logic [4:0]  wait_count;
    logic        sending;
    logic [7:0]  sent_count;
    logic        staging_valid;
    logic        staging_line;
    logic [39:0] staging_data;
    logic        staging_taken;
    logic        staging_free;
    logic        send;

    assign clear = line_go | line_abort | ~run;

    // Beat assembly, subpixel 4b + i in bits 10i + 9 : 10i
    assign complete = subpixel_valid & line_active & (assembly_count == 2'd3);
    assign beat_done = complete & ~clear;
    assign beat_now = {first_pending, subpixel_value, assembly};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly_count <= 2'd0;
            first_pending <= 1'b0;
        end else if (clear) begin
            assembly_count <= 2'd0;
            first_pending <= 1'b1;
        end else if (subpixel_valid && line_active) begin
            assembly_count <= assembly_count + 2'd1;
            if (beat_done) begin
                first_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (subpixel_valid) begin
            assembly <= {subpixel_value, assembly[29:10]};
        end
    end

    // Beat FIFO. An entry is written even in a clear cycle, because clear
    // comes late from line_go and run. The pointers are reset then, so the
    // entry is written again before it is read.
    for (genvar index = 0; index < 4; index++) begin : g_entry
        logic        entry_clock;
        logic [40:0] entry;

        spr_clock_gate u_gate (
            .clock_in    (clk),
            .enable      (complete && write_pointer == 2'(index)),
            .test_enable (scan_en),
            .clock_out   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= beat_now;
        end

        assign fifo_entry[index] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end else if (clear) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // Line timing from e0 + 1, the edge that sees line_go
    assign sending = line_active & (wait_count == 5'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 5'd0;
        end else if (line_go) begin
            wait_count <= FIRST_BEAT_WAIT;
        end else if (wait_count != 5'd0) begin
            wait_count <= wait_count - 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_open <= 1'b0;
        end else begin
            send_open <= sending & ~clear;
        end
    end

    // A staged beat is sent on the clk_quarter edge that follows. A beat that
    // completes on an edge with the FIFO empty is staged at once or, on a
    // clk_quarter edge, sent at once, which saves the two cycles that the first
    // beat needs to meet the latency bound after a div_sync stretch.
    assign fifo_empty = fifo_count == 3'd0;
    assign staging_pending = staging_valid & ~staging_taken;
    assign staging_free = ~staging_valid | staging_taken;
    assign send = quarter_edge_next & staging_pending & ~clear;
    assign pop = ~quarter_edge_next & ~clear & staging_free & sending & ~fifo_empty;
    assign bypass = ~quarter_edge_next & ~clear & staging_free & sending & fifo_empty & complete;
    assign direct = quarter_edge_next & ~staging_pending & send_open & fifo_empty & complete;
    assign push = beat_done & ~bypass & ~direct;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_active <= 1'b0;
            sent_count <= 8'd0;
        end else if (line_go) begin
            line_active <= 1'b1;
            sent_count <= 8'd0;
        end else if (clear) begin
            line_active <= 1'b0;
        end else if (send || direct) begin
            sent_count <= sent_count + 8'd1;
            if (sent_count == 8'd255) begin
                line_active <= 1'b0;
            end
        end
    end

    // Staging, read by clk_quarter. The beat itself loads without clear and
    // the output masks it with staging_valid, to keep the late clear off
    // the 41 staging bits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staging_valid <= 1'b0;
            staging_taken <= 1'b0;
        end else if (quarter_edge_next) begin
            staging_taken <= staging_valid;
        end else if (clear) begin
            staging_valid <= 1'b0;
            staging_taken <= 1'b0;
        end else if (staging_free) begin
            staging_valid <= pop | bypass;
            staging_taken <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staging_line <= 1'b0;
            staging_data <= 40'd0;
        end else if (!quarter_edge_next && staging_free) begin
            staging_line <= fifo_empty ? beat_now[40] : fifo_entry[read_pointer][40];
            staging_data <= fifo_empty ? beat_now[39:0] : fifo_entry[read_pointer][39:0];
        end
    end

    // Output registers
    always_ff @(posedge clk_quarter or negedge quarter_rst_n) begin
        if (!quarter_rst_n) begin
            out_valid <= 1'b0;
            out_line <= 1'b0;
            out_data <= 40'd0;
        end else begin
            out_valid <= staging_valid | direct;
            out_line <= staging_valid ? staging_line : direct & beat_now[40];
            out_data <= staging_valid ? staging_data : (direct ? beat_now[39:0] : 40'd0);
        end
    end

endmodule
