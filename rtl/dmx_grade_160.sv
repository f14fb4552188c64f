// Speed grade, 160 MHz

package dmx_grade;

  parameter bit FAST = 1'b1;

endpackage
