// Shared patterns and descriptor type of the I/O channel unit test
package io_tb_pkg;

  typedef struct {
    logic [31:0] base;
    logic [31:0] stride;
    int row_beats;
    int row_count;
    int first_row;
    int bank;
    int dir;
    int ret;
    int ordered;
  } descriptor_t;

  // contents of memory that was never written
  function automatic logic [127:0] memory_pattern(logic [27:0] word);
    logic [31:0] w;
    w = {4'd0, word};
    return {w ^ 32'hC0DE0000, w * 32'h9E3779B1, ~w, w};
  endfunction

  // bank contents at the start of a test
  function automatic logic [127:0] bank_pattern(int bank, int part, int row, int seed);
    logic [31:0] tag;
    tag = 32'(seed * 65536 + bank * 4096 + part * 256 + row);
    return {tag * 32'h01000193, 32'hBA000000 | tag, tag ^ 32'h5A5A5A5A, tag};
  endfunction

  // byte address of beat k
  function automatic logic [31:0] beat_address(descriptor_t d, int k);
    logic [31:0] row_start;
    row_start = d.base + d.stride * 32'(k / d.row_beats);
    return row_start + 32'((k % d.row_beats) * 16);
  endfunction

endpackage
