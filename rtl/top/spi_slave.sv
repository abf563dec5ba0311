// SPI slave

module spi_slave (
    // SCLK domain
    input  logic        spi_clk,
    input  logic        spi_rst_n,
    input  logic        spi_frame_rst_n,
    input  logic        scan_en,
    input  logic        spi_mosi,
    output logic        spi_miso,

    // core domain
    input  logic        clk,
    input  logic        rst_n,
    output logic        host_req,
    output logic        host_write,
    output logic [14:0] host_addr,
    output logic [31:0] host_wdata,
    input  logic        host_done,
    input  logic [31:0] host_rdata
);

    localparam logic [5:0] LAST_ADDRESS_BIT = 6'd15;
    localparam logic [5:0] LAST_TURNAROUND_BIT = 6'd23;
    localparam logic [5:0] FIRST_DATA_BIT = 6'd24;
    localparam logic [5:0] LAST_DATA_BIT = 6'd55;
    localparam logic [5:0] FRAME_END = 6'd56;

    logic [5:0]  bit_count;
    logic [30:0] shift_in;
    logic        reading;
    logic [31:0] shift_out;
    logic        request_toggle;
    logic        request_write;
    logic [14:0] request_addr;
    logic [31:0] request_wdata;
    logic        answer_toggle;
    logic        answer_toggle_in_spi;
    logic [31:0] read_data_held;
    logic        read_ready;
    logic        read_request;
    logic        write_request;
    logic        address_end;

    assign read_ready = answer_toggle_in_spi == request_toggle;
    assign read_request = bit_count == LAST_ADDRESS_BIT && shift_in[14];
    assign write_request = bit_count == LAST_DATA_BIT && !reading;
    assign address_end = bit_count == LAST_ADDRESS_BIT;

    // Shift in the frame
    always_ff @(posedge spi_clk or negedge spi_frame_rst_n) begin
        if (!spi_frame_rst_n) begin
            bit_count <= '0;
            shift_in  <= '0;
            reading   <= 1'b0;
            shift_out <= '0;
        end else begin
            if (bit_count != FRAME_END) begin
                bit_count <= bit_count + 6'd1;
            end
            shift_in <= {shift_in[29:0], spi_mosi};
            if (bit_count == LAST_ADDRESS_BIT) begin
                reading <= shift_in[14];
            end
            if (bit_count == LAST_TURNAROUND_BIT) begin
                shift_out <= read_ready ? read_data_held : 32'h0;
            end else if (bit_count >= FIRST_DATA_BIT) begin
                shift_out <= {shift_out[30:0], 1'b0};
            end
        end
    end

    // Hold the request for the core
    logic clk_address;
    logic clk_write_data;

    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            request_toggle <= 1'b0;
        end else if (read_request || write_request) begin
            request_toggle <= ~request_toggle;
        end
    end

    clock_gate u_gate_address (
        .clk     (spi_clk),
        .rst_n       (spi_rst_n),
        .en      (address_end),
        .test_en (scan_en),
        .gclk    (clk_address)
    );

    always_ff @(posedge clk_address or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            request_write <= 1'b0;
            request_addr  <= '0;
        end else if (address_end) begin
            request_write <= ~shift_in[14];
            request_addr  <= {shift_in[13:0], spi_mosi};
        end
    end

    clock_gate u_gate_write_data (
        .clk     (spi_clk),
        .rst_n       (spi_rst_n),
        .en      (write_request),
        .test_en (scan_en),
        .gclk    (clk_write_data)
    );

    always_ff @(posedge clk_write_data or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            request_wdata <= '0;
        end else if (write_request) begin
            request_wdata <= {shift_in, spi_mosi};
        end
    end

    // Launch read data on the falling edge
    always_ff @(negedge spi_clk or negedge spi_frame_rst_n) begin
        if (!spi_frame_rst_n) begin
            spi_miso <= 1'b0;
        end else begin
            spi_miso <= reading && bit_count >= FIRST_DATA_BIT && bit_count <= LAST_DATA_BIT && shift_out[31];
        end
    end

    sync_2ff u_answer_sync (
        .clk   (spi_clk),
        .rst_n (spi_rst_n),
        .d     (answer_toggle),
        .q     (answer_toggle_in_spi)
    );

    // Take requests in the core domain
    logic request_toggle_in_core;
    logic request_seen;
    logic request_new;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_toggle_in_core)
    );

    assign request_new = request_toggle_in_core != request_seen;

    logic clk_request;
    logic clk_answer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            host_req     <= 1'b0;
        end else begin
            request_seen <= request_toggle_in_core;
            host_req     <= request_new;
        end
    end

    // The held request has been stable since the toggle, which the
    // synchronizer has only now passed on.
    clock_gate u_gate_request (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (request_new),
        .test_en (scan_en),
        .gclk    (clk_request)
    );

    // Hold the request without a reset
    // A reset must not change a request's fields while the register file
    // samples host_req, or an SRAM write could take a cleared address.
    always_ff @(posedge clk_request) begin
        if (request_new) begin
            host_write <= request_write;
            host_addr  <= request_addr;
            host_wdata <= request_wdata;
        end
    end

    // Answer with held read data
    clock_gate u_gate_answer (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (host_done),
        .test_en (scan_en),
        .gclk    (clk_answer)
    );

    always_ff @(posedge clk_answer or negedge rst_n) begin
        if (!rst_n) begin
            read_data_held <= '0;
            answer_toggle  <= 1'b0;
        end else if (host_done) begin
            read_data_held <= host_rdata;
            answer_toggle  <= ~answer_toggle;
        end
    end

endmodule
