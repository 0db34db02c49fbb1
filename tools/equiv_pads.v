// logic of the two pad cells for the equivalence check: the kit marks them
// as pad cells, which the checker would take as boxes, hiding scan_en
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

