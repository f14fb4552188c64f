// Speed grade, 140 MHz

package dmx_grade;

  parameter bit FAST = 1'b0;

endpackage
