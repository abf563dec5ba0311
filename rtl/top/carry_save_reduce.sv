// Carry-save reduction

module carry_save_reduce #(
    parameter int ROWS = 3,
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] rows [ROWS],
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    // Rows left after one level of 3:2 compressors
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = 2 * GROUPS + ROWS % 3;

    if (ROWS == 1) begin : g_one
        assign sum = rows[0];
        assign carry = '0;
    end else if (ROWS == 2) begin : g_two
        assign sum = rows[0];
        assign carry = rows[1];
    end else begin : g_level
        logic [WIDTH-1:0] next_rows [NEXT_ROWS];

        // Compress each group of three rows into a sum row and a carry row
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = rows[3 * group];
            assign b = rows[3 * group + 1];
            assign c = rows[3 * group + 2];
            assign next_rows[2 * group] = a ^ b ^ c;
            assign next_rows[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        // Pass the rows left over
        for (genvar index = 3 * GROUPS; index < ROWS; index++) begin : g_pass
            assign next_rows[index - GROUPS] = rows[index];
        end

        carry_save_reduce #(
            .ROWS  (NEXT_ROWS),
            .WIDTH (WIDTH)
        ) u_next (
            .rows  (next_rows),
            .sum   (sum),
            .carry (carry)
        );
    end

endmodule
