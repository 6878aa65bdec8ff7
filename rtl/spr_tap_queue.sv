// Tap queue of one lane with separate commit and retire points
module spr_tap_queue #(
    parameter int WIDTH = 146,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             memory_rst_n,
    input  logic             scan_en,
    input  logic             flush,

    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,

    output logic             available,
    input  logic             commit,
    output logic [WIDTH-1:0] commit_data,

    input  logic             retire,
    output logic [WIDTH-1:0] retire_data
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [POINTER_BITS:0]   write_pointer;
    logic [POINTER_BITS:0]   commit_pointer;
    logic [POINTER_BITS-1:0] retire_pointer;
    logic [WIDTH-1:0]        storage [DEPTH];

    always_ff @(posedge clk) begin
        if (!memory_rst_n || flush) begin
            write_pointer <= '0;
            commit_pointer <= '0;
            retire_pointer <= '0;
        end else begin
            if (write_valid) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (commit) begin
                commit_pointer <= commit_pointer + 1'b1;
            end
            if (retire) begin
                retire_pointer <= retire_pointer + 1'b1;
            end
        end
    end

    // Entries stay in place until retired, so the queue also serves as the
    // tap delay line between the coefficient read and the filter.
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic             entry_clock;
        logic             entry_enable;
        logic [WIDTH-1:0] entry;

        assign entry_enable = write_valid && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e);

        spr_clock_gate u_gate (
            .clock_in    (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .clock_out   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= write_data;
        end

        assign storage[e] = entry;
    end

    assign available = write_pointer != commit_pointer;
    assign commit_data = storage[commit_pointer[POINTER_BITS-1:0]];
    assign retire_data = storage[retire_pointer];

endmodule
