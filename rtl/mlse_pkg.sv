package mlse_pkg;

  // equalizer taps (3 to 7), one value for the top and every lane
  localparam int TAPS = 3;

  // lane resources
  localparam int WINDOWS_IN_FLIGHT = 4;
  localparam int SETS = 5;
  localparam int SLOTS = 26;
  localparam int DECISION_ENTRIES = 25;

  // merge order queue, four places kept for records on their way
  localparam int ORDER_PLACES = 44;

endpackage
