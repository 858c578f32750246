// Burst and memory records of the testbench
package mf_tb_pkg;

  class burst_c;
    int number;
    bit write;
    bit [5:0] id;
    bit [31:0] addr;
    int len;
    int size;
    bit [1:0] kind;
    bit copy_target;
    bit copy_source;
    bit [511:0] wdata [$];
    bit [63:0] wstrb [$];

    // expectations taken at acceptance
    bit accepted;
    bit [1:0] resp [$];
    bit [34:0] key [$];
    bit [63:0] lanes [$];
    bit [511:0] expect_data [$];
    bit [1:0] bresp;
    string rule;

    // progress
    longint t_accept;
    longint t_first;
    longint t_last;
    longint t_w_first;
    longint t_w_last;
    int beats_done;
    int w_beats;
    longint t_r [$];
    longint t_w [$];
    bit [1:0] bresp_seen;
    bit [1:0] rresp_seen;
    bit done;
    bit abandoned;
  endclass

  class fill_c;
    bit [1:0] id;
    bit [27:0] tile;
    longint t_ready;
    longint t_first;
    int beat;
    int error_beat;
  endclass

  class wb_c;
    bit [1:0] id;
    bit [39:0] addr;
    int len;
    int beats;
    bit [255:0] data [$];
    bit error;
    longint t_ready;
    bit committed;
  endclass

endpackage
