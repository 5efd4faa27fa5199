module pse_top_hash (
  input  logic [8:0] connection,
  output logic [1:0] slice,
  output logic [6:0] local_index
);

  assign slice       = connection[1:0] ^ connection[3:2] ^ connection[5:4] ^ connection[7:6] ^ {1'b0, connection[8]};
  assign local_index = connection[8:2];

endmodule
