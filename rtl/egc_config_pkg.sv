// Build configuration
package egc_config_pkg;

  localparam int LANES = 4;

endpackage
