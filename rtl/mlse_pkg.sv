package mlse_pkg;

  // equalizer taps (3 to 7), one value for the top and every lane
  localparam int TAPS = 3;

endpackage
