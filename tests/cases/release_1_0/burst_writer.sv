// Burst word writer, release 1.0
// Release 1.0 source of burst_writer, the reference for the gate proofs

module burst_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        word_valid,
    input  logic [27:0] word_data,
    output logic        word_pop,
    output logic [3:0]  bw_valid,
    output logic        bw_carrier,
    output logic [8:0]  bw_addr,
    output logic [15:0] bw_data
);

    logic [1:0] partition;

    assign word_pop = word_valid;
    assign partition = word_data[27:26];

    // Address the owning partition and lane
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bw_valid   <= '0;
            bw_carrier <= 1'b0;
            bw_addr    <= '0;
            bw_data    <= '0;
        end else begin
            bw_valid <= word_valid ? (4'b0001 << partition) : 4'b0000;
            if (word_valid) begin
                bw_carrier <= word_data[25];
                bw_addr    <= word_data[24:16];
                bw_data    <= word_data[15:0];
            end
        end
    end

endmodule
