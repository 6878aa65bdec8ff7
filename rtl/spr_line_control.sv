// Line control for the clk_core side of the video path.
// The strobes are registered at the ports and gated by CONTROL.run, frame_start
// restarts the line count and the release bound, and every accepted line_start
// starts the next line or cuts a line that is still sending. A replica of the
// dividers tells the core side which edges are clk_half and clk_quarter edges.
module spr_line_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        line_start,
    input  logic        frame_start,
    input  logic        div_sync,
    input  logic        control_run,
    input  logic        control_slice,
    input  logic        line_active,
    output logic        run,
    output logic        slice,
    output logic        frame_go,
    output logic        frame_flip,
    output logic        line_go,
    output logic [9:0]  line_number,
    output logic        line_abort,
    output logic        event_overrun,
    output logic [10:0] lines_started,
    output logic [10:0] release_bound,
    output logic        half_edge_next,
    output logic        quarter_edge_next,
    output logic        writer_run,
    output logic        writer_slice,
    output logic        writer_frame
);

    logic        line_start_sample;
    logic        frame_start_sample;
    logic        frame_running;
    logic        frame_target;
    logic        half_edge_now;
    logic        restart_wait_half;
    logic        restart_wait_load;
    logic        restart_load;
    logic [10:0] line_base;
    logic [10:0] release_next;

    // Port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_start_sample <= 1'b0;
            frame_start_sample <= 1'b0;
        end else begin
            line_start_sample <= line_start;
            frame_start_sample <= frame_start;
        end
    end

    // Divider replica
    spr_divider_phase u_replica (
        .clk(clk),
        .div_sync(div_sync),
        .half_enable(),
        .quarter_enable(),
        .half_edge_next(half_edge_next),
        .quarter_edge_next(quarter_edge_next)
    );

    // Strobe decode
    assign run = control_run;
    assign slice = control_slice;
    assign frame_go = frame_start_sample & control_run;
    assign line_go = line_start_sample & ~frame_start_sample & control_run & frame_running & ~lines_started[10];
    assign line_number = lines_started[9:0];
    assign line_abort = line_active & (line_go | frame_go | ~control_run);
    assign event_overrun = line_active & (line_go | frame_go);

    // Release bound max(0, floor(1.25 v) - 8)
    assign line_base = lines_started + {2'b00, lines_started[10:2]};
    assign release_next = (line_base >= 11'd8) ? line_base - 11'd8 : 11'd0;

    // Frame and line counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_running <= 1'b0;
            lines_started <= 11'd0;
            release_bound <= 11'd0;
        end else if (!control_run) begin
            frame_running <= 1'b0;
        end else if (frame_go) begin
            frame_running <= 1'b1;
            lines_started <= 11'd0;
            release_bound <= 11'd0;
        end else if (line_go) begin
            lines_started <= lines_started + 11'd1;
            release_bound <= release_next;
        end
    end

    // Writer restart
    // The writer must restart on the second clk_half edge at or after the edge
    // that sampled frame_start, so its frame bit is loaded on the first
    // non-clk_half edge after the first clk_half edge at or after that edge.
    // Each frame_start times the restart afresh, and a frame_start that comes
    // before the previous one has reached the writer does not flip the frame
    // again, so that two strobes on neighbouring edges give one restart.
    assign frame_flip = frame_go & (frame_target == writer_frame);
    assign restart_load = frame_go ? half_edge_now : (restart_wait_load & ~half_edge_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_edge_now <= 1'b0;
            frame_target <= 1'b0;
            restart_wait_half <= 1'b0;
            restart_wait_load <= 1'b0;
        end else begin
            half_edge_now <= half_edge_next;
            if (frame_go) begin
                frame_target <= ~writer_frame;
                restart_wait_half <= ~half_edge_now & ~half_edge_next;
                restart_wait_load <= ~half_edge_now & half_edge_next;
            end else if (restart_wait_half && half_edge_next) begin
                restart_wait_half <= 1'b0;
                restart_wait_load <= 1'b1;
            end else if (restart_load) begin
                restart_wait_load <= 1'b0;
            end
        end
    end

    // Copies for clk_half, loaded only on clk_core edges that are not clk_half
    // edges. In a zero-delay simulation clk_half rises a delta after clk_core and
    // would otherwise see the value loaded on its own edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_run <= 1'b0;
            writer_slice <= 1'b0;
        end else if (!half_edge_next) begin
            writer_run <= control_run;
            writer_slice <= control_slice;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_frame <= 1'b0;
        end else if (restart_load) begin
            writer_frame <= ~writer_frame;
        end
    end

endmodule
