library (cell_list_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  /* the barred kinds under other names */
  cell (VOTE3x1_CASE) {
    area : 0.1
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(A * B) + (A * C) + (B * C)";
    }
  }
  cell (SUMx1_CASE) {
    area : 0.2;
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (CI) { direction : input; }
    pin (CON) {
      direction : output;
      function : "(!A * !B) + (!A * !CI) + (!B * !CI)";
    }
    pin (SN) {
      direction : output;
      function : "!(A ^ B ^ CI)";
    }
  }
  cell (CPLX211x1_CASE) {
    area : 0.1;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B * !C) + (!A2 * !B * !C)";
    }
  }
  cell (CPLX311x1_CASE) {
    area : 0.1;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (A3) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) {
      direction : output;
      function : "!((A1 + A2 + A3) * B * C)";
    }
  }
  cell (VOTE3x2_CASE) {
    area : 0.2;
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    bundle (Y) {
      members (Y0, Y1);
      direction : output;
      function : "(A & B) | (B & C) | (C & A)";
      pin (Y0) { direction : output; }
      pin (Y1) { direction : output; }
    }
  }
  cell (BUFx1p5_CASE) {
    area : 0.05;
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  /* cells that stay */
  cell (BUFx2_CASE) {
    area : 0.05;
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (CPLX21x1_CASE) {
    area : 0.1;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) {
      direction : output;
      function : "!((A1 * A2) + B)";
    }
  }
  cell (CPLX22x1_CASE) {
    area : 0.1;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(A1' B1') + (A1' B2') + (A2' B1') + (A2' B2')";
    }
  }
  cell (GRP211x2_CASE) {
    area : 0.1;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) {
      direction : output;
      function : "(A1 & A2) | B | C";
    }
  }
  cell (NOR3x1_CASE) {
    area : 0.1;
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "!(A + B + C)"; }
  }
  cell (FLOP2x1_CASE) {
    area : 0.5;
    pin (CLK) { direction : input; }
    bundle (D) {
      members (D0, D1);
      direction : input;
      pin (D0) { direction : input; }
      pin (D1) { direction : input; }
    }
    bundle (QN) {
      members (QN0, QN1);
      direction : output;
      function : "IQN";
      pin (QN0) { direction : output; }
      pin (QN1) { direction : output; }
    }
    ff_bank (IQN, IQNN, 2) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (FLOPx1_CASE) {
    area : 0.3;
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  /* a memory, which is neither allowed nor barred */
  cell (RAM4x2_CASE) {
    area : 1.0;
    memory () {
      type : ram;
      address_width : 2;
      word_width : 2;
    }
    pin (clk) { direction : input; clock : true; }
    bus (addr_in) { direction : input; }
    bus (rd_out) { direction : output; }
  }
}
