// Engine pair codes and butterfly token

package eng_pkg;

  typedef enum logic [1:0] {
    PAIR_A      = 2'd0,
    PAIR_W      = 2'd1,
    PAIR_B      = 2'd2,
    PAIR_RESULT = 2'd3
  } pair_t;

  typedef struct packed {
    logic       valid;
    pair_t      source;
    pair_t      dest;
    logic       swap;
    logic [2:0] slot;
    logic [4:0] offset0;
    logic [4:0] offset1;
    logic [4:0] exponent;
    logic       inverse;
    logic       scale;
    logic [2:0] tag;
    logic       frees;
  } token_t;

endpackage
