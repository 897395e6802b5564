// Quarter-wave sine table

module dbf_quarter_sine (
  input  logic [6:0]  index,
  output logic [10:0] sine,
  output logic [5:0]  slope
);

  logic [16:0] entry;

  // Look up round(2047 sin(pi i / 128)) and its forward difference
  always_comb begin
    case (index)
      7'd0: entry = {11'd0, 6'd50};
      7'd1: entry = {11'd50, 6'd50};
      7'd2: entry = {11'd100, 6'd51};
      7'd3: entry = {11'd151, 6'd50};
      7'd4: entry = {11'd201, 6'd50};
      7'd5: entry = {11'd251, 6'd49};
      7'd6: entry = {11'd300, 6'd50};
      7'd7: entry = {11'd350, 6'd49};
      7'd8: entry = {11'd399, 6'd50};
      7'd9: entry = {11'd449, 6'd48};
      7'd10: entry = {11'd497, 6'd49};
      7'd11: entry = {11'd546, 6'd48};
      7'd12: entry = {11'd594, 6'd48};
      7'd13: entry = {11'd642, 6'd48};
      7'd14: entry = {11'd690, 6'd47};
      7'd15: entry = {11'd737, 6'd46};
      7'd16: entry = {11'd783, 6'd47};
      7'd17: entry = {11'd830, 6'd45};
      7'd18: entry = {11'd875, 6'd45};
      7'd19: entry = {11'd920, 6'd45};
      7'd20: entry = {11'd965, 6'd44};
      7'd21: entry = {11'd1009, 6'd43};
      7'd22: entry = {11'd1052, 6'd43};
      7'd23: entry = {11'd1095, 6'd42};
      7'd24: entry = {11'd1137, 6'd42};
      7'd25: entry = {11'd1179, 6'd40};
      7'd26: entry = {11'd1219, 6'd40};
      7'd27: entry = {11'd1259, 6'd40};
      7'd28: entry = {11'd1299, 6'd38};
      7'd29: entry = {11'd1337, 6'd38};
      7'd30: entry = {11'd1375, 6'd36};
      7'd31: entry = {11'd1411, 6'd36};
      7'd32: entry = {11'd1447, 6'd36};
      7'd33: entry = {11'd1483, 6'd34};
      7'd34: entry = {11'd1517, 6'd33};
      7'd35: entry = {11'd1550, 6'd32};
      7'd36: entry = {11'd1582, 6'd32};
      7'd37: entry = {11'd1614, 6'd30};
      7'd38: entry = {11'd1644, 6'd30};
      7'd39: entry = {11'd1674, 6'd28};
      7'd40: entry = {11'd1702, 6'd27};
      7'd41: entry = {11'd1729, 6'd27};
      7'd42: entry = {11'd1756, 6'd25};
      7'd43: entry = {11'd1781, 6'd24};
      7'd44: entry = {11'd1805, 6'd23};
      7'd45: entry = {11'd1828, 6'd22};
      7'd46: entry = {11'd1850, 6'd21};
      7'd47: entry = {11'd1871, 6'd20};
      7'd48: entry = {11'd1891, 6'd19};
      7'd49: entry = {11'd1910, 6'd17};
      7'd50: entry = {11'd1927, 6'd17};
      7'd51: entry = {11'd1944, 6'd15};
      7'd52: entry = {11'd1959, 6'd14};
      7'd53: entry = {11'd1973, 6'd13};
      7'd54: entry = {11'd1986, 6'd11};
      7'd55: entry = {11'd1997, 6'd11};
      7'd56: entry = {11'd2008, 6'd9};
      7'd57: entry = {11'd2017, 6'd8};
      7'd58: entry = {11'd2025, 6'd7};
      7'd59: entry = {11'd2032, 6'd5};
      7'd60: entry = {11'd2037, 6'd4};
      7'd61: entry = {11'd2041, 6'd4};
      7'd62: entry = {11'd2045, 6'd1};
      7'd63: entry = {11'd2046, 6'd1};
      7'd64: entry = {11'd2047, 6'd0};
      default: entry = '0;
    endcase
  end

  assign sine = entry[16:6];
  assign slope = entry[5:0];

endmodule
