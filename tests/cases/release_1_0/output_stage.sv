// Output gain, saturation and DAC register, release 1.0
// Release 1.0 source of output_stage, the reference for the gate proofs

module output_stage (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               phase,
    input  logic               sample_valid,
    input  logic signed [21:0] sample,
    input  logic [11:0]        gain,
    output logic [15:0]        dac_code
);

    localparam int WIDTH = 34;
    localparam int ROWS = 13;
    localparam logic [WIDTH-1:0] ROUNDING = 34'd512;
    localparam logic [15:0] DAC_ZERO = 16'h8000;
    localparam logic signed [15:0] SAMPLE_MAX = 16'sh7FFF;
    localparam logic signed [15:0] SAMPLE_MIN = 16'sh8000;

    // Partial products of the gain bits, and the rounding constant
    logic [WIDTH-1:0] sample_wide;
    logic [WIDTH-1:0] rows [ROWS];

    assign sample_wide = WIDTH'(sample);

    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_row
        assign rows[bit_index] = gain[bit_index] ? (sample_wide << bit_index) : '0;
    end

    assign rows[12] = ROUNDING;

    // Multiply over four stages: the tree, then three segments of the sum
    logic [WIDTH-1:0] tree_sum;
    logic [WIDTH-1:0] tree_carry;
    logic             tree_valid;
    logic [WIDTH-1:0] saved_sum;
    logic [WIDTH-1:0] saved_carry;

    carry_save_reduce #(
        .ROWS  (ROWS),
        .WIDTH (WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_valid  <= 1'b0;
            saved_sum   <= '0;
            saved_carry <= '0;
        end else begin
            tree_valid <= sample_valid;
            if (sample_valid) begin
                saved_sum   <= tree_sum;
                saved_carry <= tree_carry;
            end
        end
    end

    // Add the carry-save rows in three segments, one a stage: bits 11 to 0,
    // 22 to 12 and 33 to 23. Bits 9 to 0 only give the rounding carry.
    logic                      low_valid;
    logic [2:0]                low_sum;
    logic [10:0]               middle_a;
    logic [10:0]               middle_b;
    logic [10:0]               high_a;
    logic [10:0]               high_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
            low_sum   <= '0;
            middle_a  <= '0;
            middle_b  <= '0;
            high_a    <= '0;
            high_b    <= '0;
        end else begin
            low_valid <= tree_valid;
            if (tree_valid) begin
                // Keep bits 11 and 10 and the carry out of bit 11
                low_sum  <= 3'(({1'b0, saved_sum[11:0]} + {1'b0, saved_carry[11:0]}) >> 10);
                middle_a <= saved_sum[22:12];
                middle_b <= saved_carry[22:12];
                high_a   <= saved_sum[33:23];
                high_b   <= saved_carry[33:23];
            end
        end
    end

    logic        middle_valid;
    logic [11:0] middle_sum;
    logic [1:0]  low_kept;
    logic [10:0] high_a_delayed;
    logic [10:0] high_b_delayed;
    logic [10:0] high_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_valid   <= 1'b0;
            middle_sum     <= '0;
            low_kept       <= '0;
            high_a_delayed <= '0;
            high_b_delayed <= '0;
        end else begin
            middle_valid <= low_valid;
            if (low_valid) begin
                middle_sum     <= {1'b0, middle_a} + {1'b0, middle_b} + {11'h000, low_sum[2]};
                low_kept       <= low_sum[1:0];
                high_a_delayed <= high_a;
                high_b_delayed <= high_b;
            end
        end
    end

    assign high_sum = high_a_delayed + high_b_delayed + {10'h000, middle_sum[11]};

    // Keep (product + 512) >> 10
    logic               scaled_valid;
    logic signed [23:0] scaled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
            scaled       <= '0;
        end else begin
            scaled_valid <= middle_valid;
            if (middle_valid) begin
                scaled <= {high_sum, middle_sum[10:0], low_kept};
            end
        end
    end

    // Saturate to 16 bits
    logic             too_high;
    logic             too_low;
    logic signed [15:0] saturated;

    assign too_high = !scaled[23] && scaled[22:15] != 8'h00;
    assign too_low = scaled[23] && scaled[22:15] != 8'hFF;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= '0;
        end else if (scaled_valid) begin
            if (too_high) begin
                saturated <= SAMPLE_MAX;
            end else if (too_low) begin
                saturated <= SAMPLE_MIN;
            end else begin
                saturated <= scaled[15:0];
            end
        end
    end

    // DAC register in offset binary
    // It loads only on the edge at which dac_clk falls, half a DAC period
    // before the DAC samples on the rising edge; the constraints rely on this.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_code <= DAC_ZERO;
        end else if (phase) begin
            dac_code <= {~saturated[15], saturated[14:0]};
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) $changed(dac_code) |-> !phase && $past(phase));

endmodule
