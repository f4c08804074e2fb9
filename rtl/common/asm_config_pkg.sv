// Build settings that the top and the hardened tile both read, so that no tile instance takes a
// parameter override.
package asm_config_pkg;

  // Window width in bases: any even value from 48 to 64. The tile is hardened with 48, so a build with
  // another width hardens its tile again.
  localparam int WINDOW = 48;

endpackage
