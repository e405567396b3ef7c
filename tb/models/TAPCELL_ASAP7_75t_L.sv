// Empty stand-in for the kit's well-tap cell, which has no logic and no Liberty view.
module TAPCELL_ASAP7_75t_L;

endmodule
