// Tie-low cell of the kit, for the formal reads
module sg13g2_tielo (
  output L_LO
);
  assign L_LO = 1'b0;
endmodule
