// Inverse-sinc filter, release 1.0
// Release 1.0 source of inv_sinc, the reference for the gate proofs

module inv_sinc (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sample_valid,
    input  logic signed [19:0] sample,
    output logic               out_valid,
    output logic signed [21:0] out
);

    localparam int WIDTH = 29;
    localparam int LOW_BITS = 14;
    localparam int ROWS = 17;

    // Taps 1, -4, 10, -34, 310, -34, 10, -4, 1 over 256. The weights are
    // split into powers of two (10 = 8 + 2, 34 = 32 + 2, 310 = 256 + 64 - 8 - 2);
    // each negative row is inverted, and its +1 joins the rounding constant
    // 128 in the last row, which makes 136 for the eight inverted rows.
    localparam logic [WIDTH-1:0] ROUND_AND_NEGATE = 29'd136;

    logic signed [19:0] taps [9];
    logic [2:0]         valid_stage;

    // Delay line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 9; index++) begin
                taps[index] <= '0;
            end
        end else if (sample_valid) begin
            taps[0] <= sample;
            for (int index = 1; index < 9; index++) begin
                taps[index] <= taps[index - 1];
            end
        end
    end

    // Weighted rows
    logic [WIDTH-1:0] wide [9];
    logic [WIDTH-1:0] rows [ROWS];

    always_comb begin
        for (int index = 0; index < 9; index++) begin
            wide[index] = WIDTH'(taps[index]);
        end
    end

    assign rows[0] = wide[0];
    assign rows[1] = ~(wide[1] << 2);
    assign rows[2] = wide[2] << 3;
    assign rows[3] = wide[2] << 1;
    assign rows[4] = ~(wide[3] << 5);
    assign rows[5] = ~(wide[3] << 1);
    assign rows[6] = wide[4] << 8;
    assign rows[7] = wide[4] << 6;
    assign rows[8] = ~(wide[4] << 3);
    assign rows[9] = ~(wide[4] << 1);
    assign rows[10] = ~(wide[5] << 5);
    assign rows[11] = ~(wide[5] << 1);
    assign rows[12] = wide[6] << 3;
    assign rows[13] = wide[6] << 1;
    assign rows[14] = ~(wide[7] << 2);
    assign rows[15] = wide[8];
    assign rows[16] = ROUND_AND_NEGATE;

    // Reduce to a sum and a carry row
    logic [WIDTH-1:0] tree_sum;
    logic [WIDTH-1:0] tree_carry;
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
            saved_sum   <= '0;
            saved_carry <= '0;
        end else if (valid_stage[0]) begin
            saved_sum   <= tree_sum;
            saved_carry <= tree_carry;
        end
    end

    // Add the low half, then the high half with its carry
    logic [LOW_BITS:0]         low_sum;
    logic [WIDTH-LOW_BITS-1:0] high_sum;
    logic [WIDTH-LOW_BITS-1:0] high_a;
    logic [WIDTH-LOW_BITS-1:0] high_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_sum <= '0;
            high_a  <= '0;
            high_b  <= '0;
        end else if (valid_stage[1]) begin
            low_sum <= {1'b0, saved_sum[LOW_BITS-1:0]} + {1'b0, saved_carry[LOW_BITS-1:0]};
            high_a  <= saved_sum[WIDTH-1:LOW_BITS];
            high_b  <= saved_carry[WIDTH-1:LOW_BITS];
        end
    end

    assign high_sum = high_a + high_b + {{(WIDTH-LOW_BITS-1){1'b0}}, low_sum[LOW_BITS]};

    // Scale by 1/256
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out <= '0;
        end else if (valid_stage[2]) begin
            out <= {high_sum[WIDTH-LOW_BITS-1], high_sum, low_sum[LOW_BITS-1:8]};
        end
    end

    // Valid pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage <= '0;
            out_valid   <= 1'b0;
        end else begin
            valid_stage <= {valid_stage[1:0], sample_valid};
            out_valid   <= valid_stage[2];
        end
    end

endmodule
