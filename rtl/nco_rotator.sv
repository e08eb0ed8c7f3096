// NCO table and rotator

module nco_rotator (
  input  logic               clk,
  input  logic [9:0]         phase_index,
  input  logic signed [12:0] y_i,
  input  logic signed [12:0] y_q,
  output logic signed [13:0] z_i,
  output logic signed [13:0] z_q
);

  // Quarter wave of floor(2047 cos(2 pi p / 1024) + 0.5), index 256 gives 0
  function automatic logic [10:0] quarter_cosine(input logic [8:0] index);
    case (index)
      9'd0: return 11'd2047;
      9'd1: return 11'd2047;
      9'd2: return 11'd2047;
      9'd3: return 11'd2047;
      9'd4: return 11'd2046;
      9'd5: return 11'd2046;
      9'd6: return 11'd2046;
      9'd7: return 11'd2045;
      9'd8: return 11'd2045;
      9'd9: return 11'd2044;
      9'd10: return 11'd2043;
      9'd11: return 11'd2042;
      9'd12: return 11'd2041;
      9'd13: return 11'd2040;
      9'd14: return 11'd2039;
      9'd15: return 11'd2038;
      9'd16: return 11'd2037;
      9'd17: return 11'd2036;
      9'd18: return 11'd2035;
      9'd19: return 11'd2033;
      9'd20: return 11'd2032;
      9'd21: return 11'd2030;
      9'd22: return 11'd2028;
      9'd23: return 11'd2027;
      9'd24: return 11'd2025;
      9'd25: return 11'd2023;
      9'd26: return 11'd2021;
      9'd27: return 11'd2019;
      9'd28: return 11'd2017;
      9'd29: return 11'd2015;
      9'd30: return 11'd2012;
      9'd31: return 11'd2010;
      9'd32: return 11'd2008;
      9'd33: return 11'd2005;
      9'd34: return 11'd2003;
      9'd35: return 11'd2000;
      9'd36: return 11'd1997;
      9'd37: return 11'd1994;
      9'd38: return 11'd1992;
      9'd39: return 11'd1989;
      9'd40: return 11'd1986;
      9'd41: return 11'd1983;
      9'd42: return 11'd1979;
      9'd43: return 11'd1976;
      9'd44: return 11'd1973;
      9'd45: return 11'd1969;
      9'd46: return 11'd1966;
      9'd47: return 11'd1962;
      9'd48: return 11'd1959;
      9'd49: return 11'd1955;
      9'd50: return 11'd1951;
      9'd51: return 11'd1948;
      9'd52: return 11'd1944;
      9'd53: return 11'd1940;
      9'd54: return 11'd1936;
      9'd55: return 11'd1932;
      9'd56: return 11'd1927;
      9'd57: return 11'd1923;
      9'd58: return 11'd1919;
      9'd59: return 11'd1914;
      9'd60: return 11'd1910;
      9'd61: return 11'd1905;
      9'd62: return 11'd1901;
      9'd63: return 11'd1896;
      9'd64: return 11'd1891;
      9'd65: return 11'd1886;
      9'd66: return 11'd1881;
      9'd67: return 11'd1876;
      9'd68: return 11'd1871;
      9'd69: return 11'd1866;
      9'd70: return 11'd1861;
      9'd71: return 11'd1856;
      9'd72: return 11'd1850;
      9'd73: return 11'd1845;
      9'd74: return 11'd1840;
      9'd75: return 11'd1834;
      9'd76: return 11'd1828;
      9'd77: return 11'd1823;
      9'd78: return 11'd1817;
      9'd79: return 11'd1811;
      9'd80: return 11'd1805;
      9'd81: return 11'd1799;
      9'd82: return 11'd1793;
      9'd83: return 11'd1787;
      9'd84: return 11'd1781;
      9'd85: return 11'd1775;
      9'd86: return 11'd1769;
      9'd87: return 11'd1762;
      9'd88: return 11'd1756;
      9'd89: return 11'd1749;
      9'd90: return 11'd1743;
      9'd91: return 11'd1736;
      9'd92: return 11'd1729;
      9'd93: return 11'd1723;
      9'd94: return 11'd1716;
      9'd95: return 11'd1709;
      9'd96: return 11'd1702;
      9'd97: return 11'd1695;
      9'd98: return 11'd1688;
      9'd99: return 11'd1681;
      9'd100: return 11'd1674;
      9'd101: return 11'd1666;
      9'd102: return 11'd1659;
      9'd103: return 11'd1652;
      9'd104: return 11'd1644;
      9'd105: return 11'd1637;
      9'd106: return 11'd1629;
      9'd107: return 11'd1621;
      9'd108: return 11'd1614;
      9'd109: return 11'd1606;
      9'd110: return 11'd1598;
      9'd111: return 11'd1590;
      9'd112: return 11'd1582;
      9'd113: return 11'd1574;
      9'd114: return 11'd1566;
      9'd115: return 11'd1558;
      9'd116: return 11'd1550;
      9'd117: return 11'd1542;
      9'd118: return 11'd1533;
      9'd119: return 11'd1525;
      9'd120: return 11'd1517;
      9'd121: return 11'd1508;
      9'd122: return 11'd1500;
      9'd123: return 11'd1491;
      9'd124: return 11'd1483;
      9'd125: return 11'd1474;
      9'd126: return 11'd1465;
      9'd127: return 11'd1456;
      9'd128: return 11'd1447;
      9'd129: return 11'd1439;
      9'd130: return 11'd1430;
      9'd131: return 11'd1421;
      9'd132: return 11'd1411;
      9'd133: return 11'd1402;
      9'd134: return 11'd1393;
      9'd135: return 11'd1384;
      9'd136: return 11'd1375;
      9'd137: return 11'd1365;
      9'd138: return 11'd1356;
      9'd139: return 11'd1347;
      9'd140: return 11'd1337;
      9'd141: return 11'd1328;
      9'd142: return 11'd1318;
      9'd143: return 11'd1308;
      9'd144: return 11'd1299;
      9'd145: return 11'd1289;
      9'd146: return 11'd1279;
      9'd147: return 11'd1269;
      9'd148: return 11'd1259;
      9'd149: return 11'd1249;
      9'd150: return 11'd1239;
      9'd151: return 11'd1229;
      9'd152: return 11'd1219;
      9'd153: return 11'd1209;
      9'd154: return 11'd1199;
      9'd155: return 11'd1189;
      9'd156: return 11'd1179;
      9'd157: return 11'd1168;
      9'd158: return 11'd1158;
      9'd159: return 11'd1148;
      9'd160: return 11'd1137;
      9'd161: return 11'd1127;
      9'd162: return 11'd1116;
      9'd163: return 11'd1106;
      9'd164: return 11'd1095;
      9'd165: return 11'd1085;
      9'd166: return 11'd1074;
      9'd167: return 11'd1063;
      9'd168: return 11'd1052;
      9'd169: return 11'd1042;
      9'd170: return 11'd1031;
      9'd171: return 11'd1020;
      9'd172: return 11'd1009;
      9'd173: return 11'd998;
      9'd174: return 11'd987;
      9'd175: return 11'd976;
      9'd176: return 11'd965;
      9'd177: return 11'd954;
      9'd178: return 11'd943;
      9'd179: return 11'd932;
      9'd180: return 11'd920;
      9'd181: return 11'd909;
      9'd182: return 11'd898;
      9'd183: return 11'd887;
      9'd184: return 11'd875;
      9'd185: return 11'd864;
      9'd186: return 11'd852;
      9'd187: return 11'd841;
      9'd188: return 11'd830;
      9'd189: return 11'd818;
      9'd190: return 11'd807;
      9'd191: return 11'd795;
      9'd192: return 11'd783;
      9'd193: return 11'd772;
      9'd194: return 11'd760;
      9'd195: return 11'd748;
      9'd196: return 11'd737;
      9'd197: return 11'd725;
      9'd198: return 11'd713;
      9'd199: return 11'd701;
      9'd200: return 11'd690;
      9'd201: return 11'd678;
      9'd202: return 11'd666;
      9'd203: return 11'd654;
      9'd204: return 11'd642;
      9'd205: return 11'd630;
      9'd206: return 11'd618;
      9'd207: return 11'd606;
      9'd208: return 11'd594;
      9'd209: return 11'd582;
      9'd210: return 11'd570;
      9'd211: return 11'd558;
      9'd212: return 11'd546;
      9'd213: return 11'd534;
      9'd214: return 11'd522;
      9'd215: return 11'd510;
      9'd216: return 11'd497;
      9'd217: return 11'd485;
      9'd218: return 11'd473;
      9'd219: return 11'd461;
      9'd220: return 11'd449;
      9'd221: return 11'd436;
      9'd222: return 11'd424;
      9'd223: return 11'd412;
      9'd224: return 11'd399;
      9'd225: return 11'd387;
      9'd226: return 11'd375;
      9'd227: return 11'd362;
      9'd228: return 11'd350;
      9'd229: return 11'd338;
      9'd230: return 11'd325;
      9'd231: return 11'd313;
      9'd232: return 11'd300;
      9'd233: return 11'd288;
      9'd234: return 11'd275;
      9'd235: return 11'd263;
      9'd236: return 11'd251;
      9'd237: return 11'd238;
      9'd238: return 11'd226;
      9'd239: return 11'd213;
      9'd240: return 11'd201;
      9'd241: return 11'd188;
      9'd242: return 11'd176;
      9'd243: return 11'd163;
      9'd244: return 11'd151;
      9'd245: return 11'd138;
      9'd246: return 11'd126;
      9'd247: return 11'd113;
      9'd248: return 11'd100;
      9'd249: return 11'd88;
      9'd250: return 11'd75;
      9'd251: return 11'd63;
      9'd252: return 11'd50;
      9'd253: return 11'd38;
      9'd254: return 11'd25;
      9'd255: return 11'd13;
      default: return 11'd0;
    endcase
  endfunction

  // Unfold the quarter wave by quadrant
  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic signed [11:0] near;
  logic signed [11:0] far;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  assign quadrant = phase_index[9:8];
  assign offset = phase_index[7:0];
  assign near = signed'({1'b0, quarter_cosine({1'b0, offset})});
  assign far = signed'({1'b0, quarter_cosine(9'd256 - {1'b0, offset})});

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine <= near;
        sine <= far;
      end
      2'd1: begin
        cosine <= -far;
        sine <= near;
      end
      2'd2: begin
        cosine <= -near;
        sine <= -far;
      end
      default: begin
        cosine <= far;
        sine <= -near;
      end
    endcase
  end

  // Rotate by minus the phase
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;

  assign product_i = 26'(y_i) * 26'(cosine) + 26'(y_q) * 26'(sine);
  assign product_q = 26'(y_q) * 26'(cosine) - 26'(y_i) * 26'(sine);

  always_ff @(posedge clk) begin
    z_i <= 14'(product_i >>> 11);
    z_q <= 14'(product_q >>> 11);
  end

endmodule
