// ------------------------------------------------------------------
// sfc_readout_unskew.sv  Bank words to one tile row or column
// ------------------------------------------------------------------
module sfc_readout_unskew
  import sfc_pkg::*;
(
  input  logic [LANES-1:0][31:0]  words,
  input  logic                    half,
  input  logic [3:0]              key,
  input  logic                    column,
  input  logic [LANES-1:0]        keep,
  output logic [ROW_BITS-1:0]     row
);

  logic [4:0][LANES-1:0][ELEMENT_BITS-1:0] level;
  logic [LANES-1:0][ELEMENT_BITS-1:0]      element;

  // Element x of the result comes from bank x XOR key, taken in four
  // butterfly stages. A column then reads the result in the order f(i).
  for (genvar bank = 0; bank < LANES; bank++) begin : g_half
    assign level[0][bank] = half ? words[bank][31:16] : words[bank][15:0];
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    for (genvar x = 0; x < LANES; x++) begin : g_element
      assign level[stage+1][x] = key[stage] ? level[stage][x ^ (1 << stage)] : level[stage][x];
    end
  end

  for (genvar x = 0; x < LANES; x++) begin : g_row
    assign element[x] = column ? level[4][{x[1:0], x[3:2]}] : level[4][x];
    assign row[ELEMENT_BITS*x +: ELEMENT_BITS] = keep[x] ? element[x] : '0;
  end

endmodule
