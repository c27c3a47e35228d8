module eco_case (din, dout);
 input din;
 output dout;
 wire n1;
 wire n2;
 sg13g2_inv_2 u_inv (.A(din), .Y(n1));
 sg13g2_buf_2 u_buf (.A(n1), .X(n2));
 sg13g2_nand2_1 u_nand (.A(n2), .B(din), .Y(dout));
endmodule
