// Kumasi-TSQ testbench reference functions
`timescale 1ns/1ps
package tsq_tb_ref;
  import tsq_pkg::*;

  // request CRC-32 over word bits 383:32
  function automatic logic [31:0] crc32_352(input logic [351:0] data);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 351; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // response CRC-16 over word bits 127:16
  function automatic logic [15:0] crc16_112(input logic [111:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] field_of(input logic [511:0] fields, input logic [4:0] number);
    return fields[16 * number +: 16];
  endfunction

  // first key from the key recipe (table 0)
  function automatic logic [319:0] first_key(input logic [511:0] fields, input logic [255:0] recipe);
    logic [319:0] key;
    int units;
    key = '0;
    units = int'(recipe[104:100]);
    if (units > NUM_SELECTORS) units = NUM_SELECTORS;
    for (int i = 0; i < 20; i++)
      if (i < units) key[319 - 16 * i -: 16] = field_of(fields, recipe[5 * i +: 5]);
    return key;
  endfunction

  // second key from the retained recipe (table 1) and the first hit index
  function automatic logic [319:0] second_key(input logic [511:0] fields, input logic [255:0] retained,
                                              input logic [INDEX_W-1:0] index);
    logic [319:0] key;
    key = '0;
    key[319:288] = {{(32 - INDEX_W){1'b0}}, index};
    for (int j = 0; j < NUM_RETAINED; j++)
      key[287 - 16 * j -: 16] = field_of(fields, retained[5 * j +: 5]);
    return key;
  endfunction

  // integer hash used by the search model
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // TCAM model: hit mask and four indices, laid out as response bits 111:16
  function automatic logic [95:0] search_hits(input logic [3:0] table_number, input logic [319:0] key);
    logic [31:0] h, m;
    logic [3:0] mask;
    logic [95:0] result;
    h = 32'h811C_9DC5 ^ {28'd0, table_number};
    for (int i = 0; i < 10; i++) h = mix32(h ^ key[32 * i +: 32]);
    m = mix32(h ^ 32'h5BD1_E995);
    if (m[2:0] == 3'd0) mask = 4'd0;
    else if (m[7:4] == 4'd0) mask = 4'b1000;
    else mask = m[7:4];
    result = '0;
    result[95:92] = mask;
    for (int i = 0; i < 4; i++) begin
      m = mix32(h + 32'h9E37_79B9 * (i + 1));
      result[91 - 23 * i -: 23] = m[22:0];
    end
    return result;
  endfunction

  // result hit group: hit i valid when mask bit i is set
  function automatic logic [95:0] hit_group(input logic [95:0] hits);
    logic [95:0] group;
    group = '0;
    for (int i = 0; i < 4; i++)
      if (hits[92 + i]) group[95 - 24 * i -: 24] = {1'b1, hits[91 - 23 * i -: 23]};
    return group;
  endfunction

  function automatic logic [INDEX_W-1:0] lowest_index(input logic [95:0] hits);
    for (int i = 0; i < 4; i++)
      if (hits[92 + i]) return hits[91 - 23 * i -: 23];
    return '0;
  endfunction

  function automatic logic [RSP_W-1:0] response_word(input logic [3:0] kind, input logic [7:0] tag,
                                                     input logic [3:0] generation, input logic [95:0] hits);
    logic [RSP_W-1:0] word;
    word = {kind, tag, generation, hits, 16'h0000};
    word[15:0] = crc16_112(word[127:16]);
    return word;
  endfunction

endpackage
