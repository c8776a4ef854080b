// Icarus finds an unknown in a concatenation of nets where there is none,
// so unknown bits are found by reduction.
function unknown(input [63:0] value);
  unknown = (^value) === 1'bx;
endfunction
