// Pick among the queue heads, with ALU bundles first and, when both contexts
// are ready, the one not picked for the last ALU bundle first, and the
// texture, group memory and export heads round-robin whenever no ALU head
// can issue and in every fourth cycle that one waits
module cavy_seq_pick (
  input  logic clk,
  input  logic reset,

  // ALU context 0, ALU context 1, texture, group memory, export
  input  logic [4:0] request,
  input  logic hold,
  output logic [4:0] grant
);

  logic last_context;
  logic [1:0] waited;
  logic [1:0] turn;

  logic [1:0] alu;
  logic [2:0] other;
  logic other_first;
  logic [1:0] alu_grant;
  logic [2:0] other_grant;

  assign alu = hold ? 2'b00 : request[1:0];
  assign other = hold ? 3'b000 : request[4:2];
  assign other_first = |other && (!(|alu) || (waited == 2'd3));

  // ALU contexts
  always_comb begin
    alu_grant = 2'b00;
    if (!other_first) begin
      if (alu == 2'b11) begin
        alu_grant = last_context ? 2'b01 : 2'b10;
      end else begin
        alu_grant = alu;
      end
    end
  end

  // round-robin over the others, starting at turn
  always_comb begin
    other_grant = 3'b000;
    if (other_first) begin
      unique case (turn)
        2'd1: other_grant = other[1] ? 3'b010 : other[2] ? 3'b100 : 3'b001;
        2'd2: other_grant = other[2] ? 3'b100 : other[0] ? 3'b001 : 3'b010;
        default: other_grant = other[0] ? 3'b001 : other[1] ? 3'b010 : 3'b100;
      endcase
    end
  end

  assign grant = {other_grant, alu_grant};

  always_ff @(posedge clk) begin
    if (reset) begin
      last_context <= 1'b0;
      waited <= '0;
      turn <= '0;
    end else begin
      if (|alu_grant) begin
        last_context <= alu_grant[1];
        if (|other) begin
          waited <= waited + 1'b1;
        end
      end
      if (|other_grant) begin
        waited <= '0;
        turn <= other_grant[0] ? 2'd1 : other_grant[1] ? 2'd2 : 2'd0;
      end
    end
  end

endmodule
