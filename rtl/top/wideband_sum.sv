// Wideband summer

module wideband_sum (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [3:0]         partition_valid,
    input  logic signed [17:0] partition_sample [4],
    output logic               sum_valid,
    output logic signed [19:0] sum
);

    localparam int WIDTH = 20;
    localparam int LOW_BITS = 10;

    // Register the partition samples where they arrive
    // The partitions run in step from the common slot load, so the first
    // partition's valid marks the samples of all four.
    logic               input_valid;
    logic signed [17:0] input_sample [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            for (int index = 0; index < 4; index++) begin
                input_sample[index] <= '0;
            end
        end else begin
            input_valid <= partition_valid[0];
            for (int index = 0; index < 4; index++) begin
                input_sample[index] <= partition_sample[index];
            end
        end
    end

    // Reduce the four samples to a sum and a carry row
    logic [WIDTH-1:0] rows [4];
    logic [WIDTH-1:0] tree_sum;
    logic [WIDTH-1:0] tree_carry;
    logic             tree_valid;
    logic [WIDTH-1:0] saved_sum;
    logic [WIDTH-1:0] saved_carry;

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            rows[index] = WIDTH'(input_sample[index]);
        end
    end

    carry_save_reduce #(
        .ROWS  (4),
        .WIDTH (WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= input_valid;
        end
    end

    // Gate the saved rows
    logic clk_saved;

    clock_gate u_gate_saved (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (input_valid),
        .test_en (scan_en),
        .gclk    (clk_saved)
    );

    always_ff @(posedge clk_saved or negedge rst_n) begin
        if (!rst_n) begin
            saved_sum   <= '0;
            saved_carry <= '0;
        end else if (input_valid) begin
            saved_sum   <= tree_sum;
            saved_carry <= tree_carry;
        end
    end

    // Add the low half, then the high half with its carry
    logic                      low_valid;
    logic [LOW_BITS:0]         low_sum;
    logic [WIDTH-LOW_BITS-1:0] high_a;
    logic [WIDTH-LOW_BITS-1:0] high_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            low_valid <= tree_valid;
            sum_valid <= low_valid;
        end
    end

    // Gate the halves
    logic clk_halves;

    clock_gate u_gate_halves (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (tree_valid),
        .test_en (scan_en),
        .gclk    (clk_halves)
    );

    always_ff @(posedge clk_halves or negedge rst_n) begin
        if (!rst_n) begin
            low_sum <= '0;
            high_a  <= '0;
            high_b  <= '0;
        end else if (tree_valid) begin
            low_sum <= {1'b0, saved_sum[LOW_BITS-1:0]} + {1'b0, saved_carry[LOW_BITS-1:0]};
            high_a  <= saved_sum[WIDTH-1:LOW_BITS];
            high_b  <= saved_carry[WIDTH-1:LOW_BITS];
        end
    end

    // Gate the sum
    logic clk_sum;

    clock_gate u_gate_sum (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (low_valid),
        .test_en (scan_en),
        .gclk    (clk_sum)
    );

    always_ff @(posedge clk_sum or negedge rst_n) begin
        if (!rst_n) begin
            sum <= '0;
        end else if (low_valid) begin
            sum <= {high_a + high_b + {{(WIDTH-LOW_BITS-1){1'b0}}, low_sum[LOW_BITS]}, low_sum[LOW_BITS-1:0]};
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) partition_valid == {4{partition_valid[0]}});

endmodule
