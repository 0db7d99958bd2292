`timescale 1ns/1ps

package upl_vddl;

  bit vddl_on = 1'b1;
  int lane_models;
  int lane_power_ups;

endpackage
