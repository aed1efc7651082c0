package mlse_pkg;

  // equalizer taps (3 to 7), one value for the top and every lane
  localparam int TAPS = 3;

  // lane resources
  localparam int WINDOWS_IN_FLIGHT = 5;
  localparam int SETS = 6;
  localparam int SLOTS = 28;
  localparam int DECISION_ENTRIES = 26;

  // merge order queue, four places kept for records on their way
  localparam int ORDER_PLACES = 100;

endpackage
