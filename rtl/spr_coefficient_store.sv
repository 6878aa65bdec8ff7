// Horizontal and vertical coefficient memories with their transport stages
module spr_coefficient_store #(
    parameter int V_TAPS = 4
) (
    input  logic                  clk,
    input  logic                  memory_rst_n,
    input  logic                  scan_en,

    input  logic                  coefficient_request,
    input  logic                  coefficient_write,
    input  logic                  coefficient_vertical,
    input  logic [7:0]            coefficient_address,
    input  logic [63:0]           coefficient_write_data,
    output logic                  coefficient_done,
    output logic [63:0]           coefficient_read_data,

    input  logic                  read,
    input  logic [7:0]            phase_x,
    input  logic [7:0]            phase_y,
    output logic [47:0]           horizontal,
    output logic [12*V_TAPS-1:0]  vertical
);

    localparam int VERTICAL_BITS = 12 * V_TAPS;
    localparam int VERTICAL_WIDTH = (V_TAPS <= 4) ? 48 : 64;

    logic ring_horizontal;
    logic ring_vertical;

    assign ring_horizontal = coefficient_request && !coefficient_vertical;
    assign ring_vertical = coefficient_request && coefficient_vertical;

    // Vertical memory
    logic                      vertical_request_q;
    logic                      vertical_write_q;
    logic [7:0]                vertical_address_q;
    logic [VERTICAL_WIDTH-1:0] vertical_write_data_q;
    logic [VERTICAL_WIDTH-1:0] vertical_ram_data;
    logic [VERTICAL_WIDTH-1:0] vertical_source;
    logic [VERTICAL_WIDTH-1:0] vertical_far;
    logic [VERTICAL_BITS-1:0]  vertical_near;

    always_ff @(posedge clk) begin
        if (!memory_rst_n) begin
            vertical_request_q <= 1'b0;
            vertical_write_q <= 1'b0;
        end else begin
            vertical_request_q <= read || ring_vertical;
            vertical_write_q <= ring_vertical && coefficient_write;
        end
    end

    // Bits above the last tap are written as 0, so they read back as 0.
    always_ff @(posedge clk) begin
        vertical_address_q <= read ? phase_y : coefficient_address;
        vertical_write_data_q <= VERTICAL_WIDTH'(coefficient_write_data[VERTICAL_BITS-1:0]);
    end

    if (V_TAPS <= 4) begin : g_vertical_narrow
        spr_sram_256x48 u_vertical_ram (
            .clk        (clk),
            .scan_en    (scan_en),
            .request    (vertical_request_q),
            .write      (vertical_write_q),
            .address    (vertical_address_q),
            .write_data (vertical_write_data_q),
            .read_data  (vertical_ram_data)
        );
    end else begin : g_vertical_wide
        spr_sram_256x64 u_vertical_ram (
            .clk        (clk),
            .scan_en    (scan_en),
            .request    (vertical_request_q),
            .write      (vertical_write_q),
            .address    (vertical_address_q),
            .write_data (vertical_write_data_q),
            .read_data  (vertical_ram_data)
        );
    end

    // Three transport stages, the last one beside the filter's multipliers
    always_ff @(posedge clk) begin
        vertical_source <= vertical_ram_data;
        vertical_far <= vertical_source;
        vertical_near <= vertical_far[VERTICAL_BITS-1:0];
    end

    assign vertical = vertical_near;

    // The horizontal memory is read two cycles after the vertical one,
    // because the filter needs it two stages later.
    logic        horizontal_read_delay [2];
    logic [7:0]  horizontal_phase_delay [2];
    logic        horizontal_request_q;
    logic        horizontal_write_q;
    logic [7:0]  horizontal_address_q;
    logic [47:0] horizontal_write_data_q;
    logic [47:0] horizontal_ram_data;
    logic [47:0] horizontal_source;
    logic [47:0] horizontal_far;
    logic [47:0] horizontal_near;

    always_ff @(posedge clk) begin
        if (!memory_rst_n) begin
            horizontal_read_delay[0] <= 1'b0;
            horizontal_read_delay[1] <= 1'b0;
            horizontal_request_q <= 1'b0;
            horizontal_write_q <= 1'b0;
        end else begin
            horizontal_read_delay[0] <= read;
            horizontal_read_delay[1] <= horizontal_read_delay[0];
            horizontal_request_q <= horizontal_read_delay[1] || ring_horizontal;
            horizontal_write_q <= ring_horizontal && coefficient_write;
        end
    end

    always_ff @(posedge clk) begin
        horizontal_phase_delay[0] <= phase_x;
        horizontal_phase_delay[1] <= horizontal_phase_delay[0];
        horizontal_address_q <= horizontal_read_delay[1] ? horizontal_phase_delay[1] : coefficient_address;
        horizontal_write_data_q <= coefficient_write_data[47:0];
    end

    spr_sram_256x48 u_horizontal_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .request    (horizontal_request_q),
        .write      (horizontal_write_q),
        .address    (horizontal_address_q),
        .write_data (horizontal_write_data_q),
        .read_data  (horizontal_ram_data)
    );

    always_ff @(posedge clk) begin
        horizontal_source <= horizontal_ram_data;
        horizontal_far <= horizontal_source;
        horizontal_near <= horizontal_far;
    end

    assign horizontal = horizontal_near;

    // Ring completion after the first two transport stages
    logic [4:0] ring_pending;
    logic [4:0] ring_pending_vertical;

    always_ff @(posedge clk) begin
        if (!memory_rst_n) begin
            ring_pending <= 5'd0;
        end else begin
            ring_pending <= {ring_pending[3:0], coefficient_request};
        end
    end

    always_ff @(posedge clk) begin
        ring_pending_vertical <= {ring_pending_vertical[3:0], coefficient_vertical};
    end

    assign coefficient_done = ring_pending[4];
    assign coefficient_read_data = ring_pending_vertical[4] ? 64'(vertical_far) : 64'(horizontal_far);

endmodule
