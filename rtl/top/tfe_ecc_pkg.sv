// Hsiao SEC-DED (39,32) code of the directory words
package tfe_ecc_pkg;

  // Syndrome column of each data bit, 7 bits each, all of weight three, bit 31
  // first. Check bit j has the unit column 1 << j.
  parameter logic [223:0] HSIAO_COLUMNS = {
    7'h70, 7'h68, 7'h64, 7'h62, 7'h58, 7'h54, 7'h52, 7'h51,
    7'h4c, 7'h4a, 7'h49, 7'h45, 7'h43, 7'h34, 7'h32, 7'h31,
    7'h2c, 7'h2a, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1c, 7'h1a,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0e, 7'h0d, 7'h0b, 7'h07
  };

endpackage
