// Burst word writer

module burst_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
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
    logic clk_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bw_valid <= '0;
        end else begin
            bw_valid <= word_valid ? (4'b0001 << partition) : 4'b0000;
        end
    end

    clock_gate u_gate_word (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (word_valid),
        .test_en (scan_en),
        .gclk    (clk_word)
    );

    // Hold the word without a reset
    // A reset clears bw_valid alone, so a write in flight keeps its lane,
    // address and data.
    always_ff @(posedge clk_word) begin
        if (word_valid) begin
            bw_carrier <= word_data[25];
            bw_addr    <= word_data[24:16];
            bw_data    <= word_data[15:0];
        end
    end

endmodule
