module leaf (a, y);
 input a;
 output y;
endmodule

module tiny (clk,
    q,
    d);
 input clk;
 output q;
 input [1:0] d;

 wire n1;

 leaf u_leaf0 (.a(d[0]), .y(n1));
 leaf u_leaf1 (.a(n1), .y(q));
endmodule
