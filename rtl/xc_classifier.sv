// Class bits of one egress block: deletable (idle) and gap (idle, ordered set or terminate).
module xc_classifier
  import xc_pkg::*;
(
  input  logic [BLOCK-1:0] block,
  output logic             deletable,
  output logic             gap
);

  logic       control;
  logic [7:0] block_type;
  logic       idle;
  logic       ordered_set;
  logic       terminate;

  assign control = block[1:0] == HEADER_CONTROL;
  assign block_type = block[9:2];

  // BLOCK TYPES
  assign idle = control && block == BLOCK_IDLE;
  assign ordered_set = control && block_type == TYPE_ORDERED_SET;

  always_comb begin
    case (block_type)
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: terminate = control;
      default: terminate = 1'b0;
    endcase
  end

  // CLASSES
  assign deletable = idle;
  assign gap = deletable | ordered_set | terminate;

endmodule
