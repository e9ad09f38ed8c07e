(* blackbox *)
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
endmodule

(* blackbox *)
module fakeram7_2048x39 (output [38:0] rd_out, input [10:0] addr_in, input we_in, input [38:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule
