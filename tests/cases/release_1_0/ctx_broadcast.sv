// Slot-context broadcast, release 1.0
// Release 1.0 source of ctx_broadcast, the reference for the gate proofs

module ctx_broadcast (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        slot_strobe,
    input  logic [3:0]  slot_id,
    input  logic        engine_busy,
    input  logic        shadow_valid,
    input  logic [2:0]  shadow_carrier,
    input  logic [47:0] shadow_data,
    output logic [3:0]  ctx_valid,
    output logic        ctx_carrier,
    output logic [47:0] ctx_data,
    output logic [3:0]  ctx_load,
    output logic [3:0]  ctx_slot
);

    logic       strobe_delayed;
    logic [3:0] slot_delayed;

    // Load pipeline
    // Every partition gets its own last register, so that all four copies
    // have the same depth and each can be placed at its partition's pins.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_delayed <= 1'b0;
            slot_delayed   <= '0;
            ctx_load       <= '0;
            ctx_slot       <= '0;
        end else begin
            strobe_delayed <= slot_strobe;
            ctx_load       <= {4{strobe_delayed}};
            if (slot_strobe) begin
                slot_delayed <= slot_id;
            end
            if (strobe_delayed) begin
                ctx_slot <= slot_delayed;
            end
        end
    end

    // Shadow writes to the owning partition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_valid   <= '0;
            ctx_carrier <= 1'b0;
            ctx_data    <= '0;
        end else begin
            ctx_valid <= shadow_valid ? (4'b0001 << shadow_carrier[2:1]) : 4'b0000;
            if (shadow_valid) begin
                ctx_carrier <= shadow_carrier[0];
                ctx_data    <= shadow_data;
            end
        end
    end

    // Load exactly two cycles after the strobe, in all four partitions at once
    // The time base holds slot_strobe high in reset. disable iff sees rst_n
    // already high at the release edge, so an attempt starts there with a
    // strobe sampled in reset, which no register took. The sampled rst_n in
    // the antecedent skips that attempt.
    assert property (@(posedge clk) disable iff (!rst_n) rst_n && slot_strobe |=> strobe_delayed);
    assert property (@(posedge clk) disable iff (!rst_n) strobe_delayed |-> $past(slot_strobe));
    assert property (@(posedge clk) disable iff (!rst_n) strobe_delayed |=> ctx_load == 4'b1111);
    assert property (@(posedge clk) disable iff (!rst_n) ctx_load != 4'b0000 |-> ctx_load == 4'b1111 && $past(strobe_delayed));

    // All eight shadow writes are done before the load, and none meets it
    assert property (@(posedge clk) disable iff (!rst_n) rst_n && slot_strobe |-> !engine_busy);
    assert property (@(posedge clk) disable iff (!rst_n) ctx_load != 4'b0000 |-> ctx_valid == 4'b0000);

endmodule
