module madang_dfe ();
endmodule
