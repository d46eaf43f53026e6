module redm_comparator_tree (
  input  logic [7:0]       head_valid,
  input  logic [7:0][12:0] head_start,
  input  logic [7:0][12:0] head_end,
  input  logic [7:0][11:0] head_pilot,
  input  logic [7:0][11:0] head_skip,
  output logic [7:0]       winner,
  output logic [12:0]      winner_start,
  output logic [12:0]      winner_end,
  output logic [11:0]      winner_pilot,
  output logic [11:0]      winner_skip
);

  // an empty or finished head carries key bit 13, so it loses to every valid
  // head and only wins when no head is valid
  logic [7:0][13:0] key0;
  logic [3:0][13:0] key1;
  logic [1:0][13:0] key2;
  logic [13:0]      key3;
  logic [3:0][36:0] data1;
  logic [1:0][36:0] data2;
  logic [36:0]      data3;
  logic [3:0]       upper1;
  logic [1:0]       upper2;
  logic             upper3;
  logic [7:0][36:0] data0;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      key0[g] = {!head_valid[g], head_start[g]};
      data0[g] = {head_end[g], head_pilot[g], head_skip[g]};
    end
  end

  // level 1
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      upper1[i] = key0[2 * i + 1] < key0[2 * i];
      key1[i] = upper1[i] ? key0[2 * i + 1] : key0[2 * i];
      data1[i] = upper1[i] ? data0[2 * i + 1] : data0[2 * i];
    end
  end

  // level 2
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      upper2[i] = key1[2 * i + 1] < key1[2 * i];
      key2[i] = upper2[i] ? key1[2 * i + 1] : key1[2 * i];
      data2[i] = upper2[i] ? data1[2 * i + 1] : data1[2 * i];
    end
  end

  // level 3
  assign upper3 = key2[1] < key2[0];
  assign key3 = upper3 ? key2[1] : key2[0];
  assign data3 = upper3 ? data2[1] : data2[0];

  // one-hot winner from the three decisions
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      winner[g] = !key3[13]
                  && (upper3 == g[2])
                  && (upper2[g / 4] == g[1])
                  && (upper1[g / 2] == g[0]);
    end
  end

  assign winner_start = key3[12:0];
  assign winner_end = data3[36:24];
  assign winner_pilot = data3[23:12];
  assign winner_skip = data3[11:0];

endmodule
