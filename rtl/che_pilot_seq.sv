// ============================================================================
// che_pilot_seq.sv   Pilot sequence, frame search and lock
// ============================================================================

module che_pilot_seq (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              pipe_active,
    input  logic [35:0]       active_config,
    input  logic              car_valid,
    input  logic              car_first,
    input  logic              car_last,
    input  logic [10:0]       car_index,
    input  logic signed [9:0] y0r,
    input  logic signed [9:0] y0i,
    input  logic signed [9:0] y1r,
    input  logic signed [9:0] y1i,
    input  logic              sym_abort,
    output logic              pil_pilot,
    output logic              pil_sign,
    output logic [1:0]        pil_amp,
    output logic              car_p2,
    output logic              car_write,
    output logic              car_send,
    output logic              car_acq,
    output logic              locked,
    output logic              acquired,
    output logic [11:0]       symbol,
    output logic              lock_lost_set
);

    localparam logic [10:0] W_SEED = 11'h7ff;

    localparam logic        FFT_1K = 1'b0;
    localparam logic        FFT_2K = 1'b1;
    localparam logic [2:0]  PP1    = 3'd0;
    localparam logic [2:0]  PP2    = 3'd1;
    localparam logic [2:0]  PP3    = 3'd2;
    localparam logic [2:0]  PP4    = 3'd3;
    localparam logic [2:0]  PP5    = 3'd4;
    localparam logic [2:0]  PP7    = 3'd6;

    // Frame sequence, pn_l at bit 2623 - l
    localparam logic [2623:0] FRAME_CHIPS = {
        256'h4DC2AF7B_D8C3C9A1_E76C9A09_0AF1C311_4F07FCA2_808E9462_E9AD7B71_2D6F4AC8,
        256'hA59BB069_CC50BF11_49927E6B_B1C9FC8C_18BB949B_30CD09DD_D749E704_F57B41DE,
        256'hC7E7B176_E12C5657_432B51B0_B812DF0E_14887E24_D80C97F0_9374AD76_270E58FE,
        256'h1774B278_1D8D3821_E393F2EA_0FFD4D24_DE20C05D_0BA1703D_10E52D61_E013D837,
        256'hAA62D007_CC2FD76D_23A3E125_BDE8A9A7_C02A98B7_0251C556_F6341EBD_ECB801AA,
        256'hD5D9FB8C_BEA80BB6_19096527_A8C475B3_D8DB28AF_8543A00E_C3480DFF_1E2CDA9F,
        256'h985B523B_879007AA_5D0CE58D_21B18631_006617F6_F769EB94_7F924EA5_161EC2C0,
        256'h488B63ED_7993BA8E_F4E552FA_32FC3F1B_DB199239_02BCBBE5_DDABB824_126E0845,
        256'h9CA6CFA0_267E5294_A98C6325_69791E60_EF659AEE_9518CDF0_8D878336_90C1B791,
        256'h83ED127E_53360CD8_6514859A_28B5494F_51AA4882_419A25A2_D01A5F47_AA27301E,
        64'h79A5370C_CB3E197F
    };

    // pn_(l+1) at bit 4095 - l, zero from chip 2624 on. The next symbol's
    // chip is read at ~l, so that its path has no incrementer.
    localparam logic [4095:0] CHIPS_AFTER = {FRAME_CHIPS[2622:0], 1473'd0};

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    // Base-4 digit sum, as 4 is 1 modulo 3
    function automatic logic multiple_of_three(input logic [10:0] value);
        logic [4:0] digit_sum;
        logic [2:0] fold;
        digit_sum = {3'd0, value[1:0]}
                  + {3'd0, value[3:2]}
                  + {3'd0, value[5:4]}
                  + {3'd0, value[7:6]}
                  + {3'd0, value[9:8]}
                  + {4'd0, value[10]};
        fold      = {1'b0, digit_sum[1:0]} + {1'b0, digit_sum[3:2]} + {2'b0, digit_sum[4]};
        return (fold == 3'd0) || (fold == 3'd3) || (fold == 3'd6);
    endfunction

    // Continual-pilot table
    // Patterns that the standard does not allow with the FFT size have none.
    function automatic logic continual_pilot(input logic       size_2k,
                                             input logic [2:0] pilot_pattern,
                                             input logic [10:0] index);
        case ({size_2k, pilot_pattern, index})
            {FFT_1K, PP1, 11'd30}:   return 1'b1;
            {FFT_1K, PP1, 11'd45}:   return 1'b1;
            {FFT_1K, PP1, 11'd87}:   return 1'b1;
            {FFT_1K, PP1, 11'd116}:  return 1'b1;
            {FFT_1K, PP1, 11'd255}:  return 1'b1;
            {FFT_1K, PP1, 11'd261}:  return 1'b1;
            {FFT_1K, PP1, 11'd285}:  return 1'b1;
            {FFT_1K, PP1, 11'd303}:  return 1'b1;
            {FFT_1K, PP1, 11'd363}:  return 1'b1;
            {FFT_1K, PP1, 11'd430}:  return 1'b1;
            {FFT_1K, PP1, 11'd518}:  return 1'b1;
            {FFT_1K, PP1, 11'd546}:  return 1'b1;
            {FFT_1K, PP1, 11'd549}:  return 1'b1;
            {FFT_1K, PP1, 11'd601}:  return 1'b1;
            {FFT_1K, PP1, 11'd646}:  return 1'b1;
            {FFT_1K, PP1, 11'd672}:  return 1'b1;
            {FFT_1K, PP1, 11'd690}:  return 1'b1;
            {FFT_1K, PP1, 11'd744}:  return 1'b1;
            {FFT_1K, PP1, 11'd768}:  return 1'b1;
            {FFT_1K, PP1, 11'd810}:  return 1'b1;
            {FFT_1K, PP2, 11'd116}:  return 1'b1;
            {FFT_1K, PP2, 11'd120}:  return 1'b1;
            {FFT_1K, PP2, 11'd126}:  return 1'b1;
            {FFT_1K, PP2, 11'd312}:  return 1'b1;
            {FFT_1K, PP2, 11'd318}:  return 1'b1;
            {FFT_1K, PP2, 11'd390}:  return 1'b1;
            {FFT_1K, PP2, 11'd426}:  return 1'b1;
            {FFT_1K, PP2, 11'd430}:  return 1'b1;
            {FFT_1K, PP2, 11'd468}:  return 1'b1;
            {FFT_1K, PP2, 11'd474}:  return 1'b1;
            {FFT_1K, PP2, 11'd518}:  return 1'b1;
            {FFT_1K, PP2, 11'd528}:  return 1'b1;
            {FFT_1K, PP2, 11'd558}:  return 1'b1;
            {FFT_1K, PP2, 11'd576}:  return 1'b1;
            {FFT_1K, PP2, 11'd601}:  return 1'b1;
            {FFT_1K, PP2, 11'd646}:  return 1'b1;
            {FFT_1K, PP2, 11'd708}:  return 1'b1;
            {FFT_1K, PP2, 11'd726}:  return 1'b1;
            {FFT_1K, PP2, 11'd744}:  return 1'b1;
            {FFT_1K, PP2, 11'd834}:  return 1'b1;
            {FFT_1K, PP3, 11'd36}:   return 1'b1;
            {FFT_1K, PP3, 11'd116}:  return 1'b1;
            {FFT_1K, PP3, 11'd126}:  return 1'b1;
            {FFT_1K, PP3, 11'd132}:  return 1'b1;
            {FFT_1K, PP3, 11'd186}:  return 1'b1;
            {FFT_1K, PP3, 11'd240}:  return 1'b1;
            {FFT_1K, PP3, 11'd258}:  return 1'b1;
            {FFT_1K, PP3, 11'd318}:  return 1'b1;
            {FFT_1K, PP3, 11'd342}:  return 1'b1;
            {FFT_1K, PP3, 11'd354}:  return 1'b1;
            {FFT_1K, PP3, 11'd396}:  return 1'b1;
            {FFT_1K, PP3, 11'd426}:  return 1'b1;
            {FFT_1K, PP3, 11'd430}:  return 1'b1;
            {FFT_1K, PP3, 11'd438}:  return 1'b1;
            {FFT_1K, PP3, 11'd518}:  return 1'b1;
            {FFT_1K, PP3, 11'd582}:  return 1'b1;
            {FFT_1K, PP3, 11'd601}:  return 1'b1;
            {FFT_1K, PP3, 11'd624}:  return 1'b1;
            {FFT_1K, PP3, 11'd646}:  return 1'b1;
            {FFT_1K, PP3, 11'd756}:  return 1'b1;
            {FFT_1K, PP3, 11'd768}:  return 1'b1;
            {FFT_1K, PP3, 11'd816}:  return 1'b1;
            {FFT_1K, PP4, 11'd36}:   return 1'b1;
            {FFT_1K, PP4, 11'd96}:   return 1'b1;
            {FFT_1K, PP4, 11'd108}:  return 1'b1;
            {FFT_1K, PP4, 11'd116}:  return 1'b1;
            {FFT_1K, PP4, 11'd132}:  return 1'b1;
            {FFT_1K, PP4, 11'd144}:  return 1'b1;
            {FFT_1K, PP4, 11'd264}:  return 1'b1;
            {FFT_1K, PP4, 11'd288}:  return 1'b1;
            {FFT_1K, PP4, 11'd324}:  return 1'b1;
            {FFT_1K, PP4, 11'd430}:  return 1'b1;
            {FFT_1K, PP4, 11'd518}:  return 1'b1;
            {FFT_1K, PP4, 11'd552}:  return 1'b1;
            {FFT_1K, PP4, 11'd564}:  return 1'b1;
            {FFT_1K, PP4, 11'd636}:  return 1'b1;
            {FFT_1K, PP4, 11'd646}:  return 1'b1;
            {FFT_1K, PP4, 11'd648}:  return 1'b1;
            {FFT_1K, PP4, 11'd768}:  return 1'b1;
            {FFT_1K, PP4, 11'd780}:  return 1'b1;
            {FFT_1K, PP4, 11'd792}:  return 1'b1;
            {FFT_1K, PP4, 11'd828}:  return 1'b1;
            {FFT_1K, PP5, 11'd12}:   return 1'b1;
            {FFT_1K, PP5, 11'd24}:   return 1'b1;
            {FFT_1K, PP5, 11'd36}:   return 1'b1;
            {FFT_1K, PP5, 11'd48}:   return 1'b1;
            {FFT_1K, PP5, 11'd72}:   return 1'b1;
            {FFT_1K, PP5, 11'd108}:  return 1'b1;
            {FFT_1K, PP5, 11'd116}:  return 1'b1;
            {FFT_1K, PP5, 11'd120}:  return 1'b1;
            {FFT_1K, PP5, 11'd168}:  return 1'b1;
            {FFT_1K, PP5, 11'd204}:  return 1'b1;
            {FFT_1K, PP5, 11'd228}:  return 1'b1;
            {FFT_1K, PP5, 11'd396}:  return 1'b1;
            {FFT_1K, PP5, 11'd430}:  return 1'b1;
            {FFT_1K, PP5, 11'd518}:  return 1'b1;
            {FFT_1K, PP5, 11'd576}:  return 1'b1;
            {FFT_1K, PP5, 11'd601}:  return 1'b1;
            {FFT_1K, PP5, 11'd646}:  return 1'b1;
            {FFT_1K, PP5, 11'd804}:  return 1'b1;
            {FFT_1K, PP5, 11'd816}:  return 1'b1;
            {FFT_2K, PP1, 11'd4}:    return 1'b1;
            {FFT_2K, PP1, 11'd30}:   return 1'b1;
            {FFT_2K, PP1, 11'd45}:   return 1'b1;
            {FFT_2K, PP1, 11'd87}:   return 1'b1;
            {FFT_2K, PP1, 11'd116}:  return 1'b1;
            {FFT_2K, PP1, 11'd136}:  return 1'b1;
            {FFT_2K, PP1, 11'd255}:  return 1'b1;
            {FFT_2K, PP1, 11'd261}:  return 1'b1;
            {FFT_2K, PP1, 11'd278}:  return 1'b1;
            {FFT_2K, PP1, 11'd285}:  return 1'b1;
            {FFT_2K, PP1, 11'd303}:  return 1'b1;
            {FFT_2K, PP1, 11'd363}:  return 1'b1;
            {FFT_2K, PP1, 11'd425}:  return 1'b1;
            {FFT_2K, PP1, 11'd430}:  return 1'b1;
            {FFT_2K, PP1, 11'd499}:  return 1'b1;
            {FFT_2K, PP1, 11'd518}:  return 1'b1;
            {FFT_2K, PP1, 11'd546}:  return 1'b1;
            {FFT_2K, PP1, 11'd549}:  return 1'b1;
            {FFT_2K, PP1, 11'd601}:  return 1'b1;
            {FFT_2K, PP1, 11'd629}:  return 1'b1;
            {FFT_2K, PP1, 11'd646}:  return 1'b1;
            {FFT_2K, PP1, 11'd672}:  return 1'b1;
            {FFT_2K, PP1, 11'd690}:  return 1'b1;
            {FFT_2K, PP1, 11'd744}:  return 1'b1;
            {FFT_2K, PP1, 11'd768}:  return 1'b1;
            {FFT_2K, PP1, 11'd776}:  return 1'b1;
            {FFT_2K, PP1, 11'd810}:  return 1'b1;
            {FFT_2K, PP1, 11'd814}:  return 1'b1;
            {FFT_2K, PP1, 11'd898}:  return 1'b1;
            {FFT_2K, PP1, 11'd919}:  return 1'b1;
            {FFT_2K, PP1, 11'd951}:  return 1'b1;
            {FFT_2K, PP1, 11'd985}:  return 1'b1;
            {FFT_2K, PP1, 11'd1002}: return 1'b1;
            {FFT_2K, PP1, 11'd1017}: return 1'b1;
            {FFT_2K, PP1, 11'd1022}: return 1'b1;
            {FFT_2K, PP1, 11'd1201}: return 1'b1;
            {FFT_2K, PP1, 11'd1207}: return 1'b1;
            {FFT_2K, PP1, 11'd1224}: return 1'b1;
            {FFT_2K, PP1, 11'd1277}: return 1'b1;
            {FFT_2K, PP1, 11'd1293}: return 1'b1;
            {FFT_2K, PP1, 11'd1302}: return 1'b1;
            {FFT_2K, PP1, 11'd1371}: return 1'b1;
            {FFT_2K, PP1, 11'd1495}: return 1'b1;
            {FFT_2K, PP1, 11'd1522}: return 1'b1;
            {FFT_2K, PP1, 11'd1560}: return 1'b1;
            {FFT_2K, PP2, 11'd91}:   return 1'b1;
            {FFT_2K, PP2, 11'd116}:  return 1'b1;
            {FFT_2K, PP2, 11'd120}:  return 1'b1;
            {FFT_2K, PP2, 11'd126}:  return 1'b1;
            {FFT_2K, PP2, 11'd312}:  return 1'b1;
            {FFT_2K, PP2, 11'd318}:  return 1'b1;
            {FFT_2K, PP2, 11'd361}:  return 1'b1;
            {FFT_2K, PP2, 11'd390}:  return 1'b1;
            {FFT_2K, PP2, 11'd426}:  return 1'b1;
            {FFT_2K, PP2, 11'd430}:  return 1'b1;
            {FFT_2K, PP2, 11'd468}:  return 1'b1;
            {FFT_2K, PP2, 11'd474}:  return 1'b1;
            {FFT_2K, PP2, 11'd518}:  return 1'b1;
            {FFT_2K, PP2, 11'd528}:  return 1'b1;
            {FFT_2K, PP2, 11'd558}:  return 1'b1;
            {FFT_2K, PP2, 11'd576}:  return 1'b1;
            {FFT_2K, PP2, 11'd601}:  return 1'b1;
            {FFT_2K, PP2, 11'd646}:  return 1'b1;
            {FFT_2K, PP2, 11'd708}:  return 1'b1;
            {FFT_2K, PP2, 11'd726}:  return 1'b1;
            {FFT_2K, PP2, 11'd744}:  return 1'b1;
            {FFT_2K, PP2, 11'd776}:  return 1'b1;
            {FFT_2K, PP2, 11'd814}:  return 1'b1;
            {FFT_2K, PP2, 11'd834}:  return 1'b1;
            {FFT_2K, PP2, 11'd871}:  return 1'b1;
            {FFT_2K, PP2, 11'd898}:  return 1'b1;
            {FFT_2K, PP2, 11'd966}:  return 1'b1;
            {FFT_2K, PP2, 11'd985}:  return 1'b1;
            {FFT_2K, PP2, 11'd1022}: return 1'b1;
            {FFT_2K, PP2, 11'd1092}: return 1'b1;
            {FFT_2K, PP2, 11'd1122}: return 1'b1;
            {FFT_2K, PP2, 11'd1146}: return 1'b1;
            {FFT_2K, PP2, 11'd1201}: return 1'b1;
            {FFT_2K, PP2, 11'd1230}: return 1'b1;
            {FFT_2K, PP2, 11'd1296}: return 1'b1;
            {FFT_2K, PP2, 11'd1369}: return 1'b1;
            {FFT_2K, PP2, 11'd1416}: return 1'b1;
            {FFT_2K, PP2, 11'd1446}: return 1'b1;
            {FFT_2K, PP2, 11'd1495}: return 1'b1;
            {FFT_2K, PP2, 11'd1512}: return 1'b1;
            {FFT_2K, PP2, 11'd1522}: return 1'b1;
            {FFT_2K, PP2, 11'd1536}: return 1'b1;
            {FFT_2K, PP3, 11'd4}:    return 1'b1;
            {FFT_2K, PP3, 11'd36}:   return 1'b1;
            {FFT_2K, PP3, 11'd116}:  return 1'b1;
            {FFT_2K, PP3, 11'd126}:  return 1'b1;
            {FFT_2K, PP3, 11'd132}:  return 1'b1;
            {FFT_2K, PP3, 11'd136}:  return 1'b1;
            {FFT_2K, PP3, 11'd186}:  return 1'b1;
            {FFT_2K, PP3, 11'd240}:  return 1'b1;
            {FFT_2K, PP3, 11'd258}:  return 1'b1;
            {FFT_2K, PP3, 11'd278}:  return 1'b1;
            {FFT_2K, PP3, 11'd318}:  return 1'b1;
            {FFT_2K, PP3, 11'd342}:  return 1'b1;
            {FFT_2K, PP3, 11'd354}:  return 1'b1;
            {FFT_2K, PP3, 11'd396}:  return 1'b1;
            {FFT_2K, PP3, 11'd425}:  return 1'b1;
            {FFT_2K, PP3, 11'd426}:  return 1'b1;
            {FFT_2K, PP3, 11'd430}:  return 1'b1;
            {FFT_2K, PP3, 11'd438}:  return 1'b1;
            {FFT_2K, PP3, 11'd518}:  return 1'b1;
            {FFT_2K, PP3, 11'd582}:  return 1'b1;
            {FFT_2K, PP3, 11'd601}:  return 1'b1;
            {FFT_2K, PP3, 11'd624}:  return 1'b1;
            {FFT_2K, PP3, 11'd629}:  return 1'b1;
            {FFT_2K, PP3, 11'd646}:  return 1'b1;
            {FFT_2K, PP3, 11'd756}:  return 1'b1;
            {FFT_2K, PP3, 11'd768}:  return 1'b1;
            {FFT_2K, PP3, 11'd776}:  return 1'b1;
            {FFT_2K, PP3, 11'd814}:  return 1'b1;
            {FFT_2K, PP3, 11'd816}:  return 1'b1;
            {FFT_2K, PP3, 11'd919}:  return 1'b1;
            {FFT_2K, PP3, 11'd1022}: return 1'b1;
            {FFT_2K, PP3, 11'd1158}: return 1'b1;
            {FFT_2K, PP3, 11'd1170}: return 1'b1;
            {FFT_2K, PP3, 11'd1188}: return 1'b1;
            {FFT_2K, PP3, 11'd1201}: return 1'b1;
            {FFT_2K, PP3, 11'd1207}: return 1'b1;
            {FFT_2K, PP3, 11'd1277}: return 1'b1;
            {FFT_2K, PP3, 11'd1290}: return 1'b1;
            {FFT_2K, PP3, 11'd1488}: return 1'b1;
            {FFT_2K, PP3, 11'd1495}: return 1'b1;
            {FFT_2K, PP3, 11'd1522}: return 1'b1;
            {FFT_2K, PP3, 11'd1620}: return 1'b1;
            {FFT_2K, PP4, 11'd36}:   return 1'b1;
            {FFT_2K, PP4, 11'd91}:   return 1'b1;
            {FFT_2K, PP4, 11'd96}:   return 1'b1;
            {FFT_2K, PP4, 11'd108}:  return 1'b1;
            {FFT_2K, PP4, 11'd116}:  return 1'b1;
            {FFT_2K, PP4, 11'd132}:  return 1'b1;
            {FFT_2K, PP4, 11'd144}:  return 1'b1;
            {FFT_2K, PP4, 11'd264}:  return 1'b1;
            {FFT_2K, PP4, 11'd288}:  return 1'b1;
            {FFT_2K, PP4, 11'd324}:  return 1'b1;
            {FFT_2K, PP4, 11'd361}:  return 1'b1;
            {FFT_2K, PP4, 11'd430}:  return 1'b1;
            {FFT_2K, PP4, 11'd518}:  return 1'b1;
            {FFT_2K, PP4, 11'd552}:  return 1'b1;
            {FFT_2K, PP4, 11'd564}:  return 1'b1;
            {FFT_2K, PP4, 11'd601}:  return 1'b1;
            {FFT_2K, PP4, 11'd629}:  return 1'b1;
            {FFT_2K, PP4, 11'd636}:  return 1'b1;
            {FFT_2K, PP4, 11'd646}:  return 1'b1;
            {FFT_2K, PP4, 11'd648}:  return 1'b1;
            {FFT_2K, PP4, 11'd768}:  return 1'b1;
            {FFT_2K, PP4, 11'd776}:  return 1'b1;
            {FFT_2K, PP4, 11'd780}:  return 1'b1;
            {FFT_2K, PP4, 11'd792}:  return 1'b1;
            {FFT_2K, PP4, 11'd814}:  return 1'b1;
            {FFT_2K, PP4, 11'd828}:  return 1'b1;
            {FFT_2K, PP4, 11'd871}:  return 1'b1;
            {FFT_2K, PP4, 11'd898}:  return 1'b1;
            {FFT_2K, PP4, 11'd948}:  return 1'b1;
            {FFT_2K, PP4, 11'd985}:  return 1'b1;
            {FFT_2K, PP4, 11'd1022}: return 1'b1;
            {FFT_2K, PP4, 11'd1056}: return 1'b1;
            {FFT_2K, PP4, 11'd1092}: return 1'b1;
            {FFT_2K, PP4, 11'd1152}: return 1'b1;
            {FFT_2K, PP4, 11'd1164}: return 1'b1;
            {FFT_2K, PP4, 11'd1188}: return 1'b1;
            {FFT_2K, PP4, 11'd1201}: return 1'b1;
            {FFT_2K, PP4, 11'd1369}: return 1'b1;
            {FFT_2K, PP4, 11'd1392}: return 1'b1;
            {FFT_2K, PP4, 11'd1440}: return 1'b1;
            {FFT_2K, PP4, 11'd1452}: return 1'b1;
            {FFT_2K, PP4, 11'd1495}: return 1'b1;
            {FFT_2K, PP4, 11'd1522}: return 1'b1;
            {FFT_2K, PP5, 11'd4}:    return 1'b1;
            {FFT_2K, PP5, 11'd12}:   return 1'b1;
            {FFT_2K, PP5, 11'd24}:   return 1'b1;
            {FFT_2K, PP5, 11'd36}:   return 1'b1;
            {FFT_2K, PP5, 11'd48}:   return 1'b1;
            {FFT_2K, PP5, 11'd72}:   return 1'b1;
            {FFT_2K, PP5, 11'd108}:  return 1'b1;
            {FFT_2K, PP5, 11'd116}:  return 1'b1;
            {FFT_2K, PP5, 11'd120}:  return 1'b1;
            {FFT_2K, PP5, 11'd136}:  return 1'b1;
            {FFT_2K, PP5, 11'd168}:  return 1'b1;
            {FFT_2K, PP5, 11'd204}:  return 1'b1;
            {FFT_2K, PP5, 11'd228}:  return 1'b1;
            {FFT_2K, PP5, 11'd278}:  return 1'b1;
            {FFT_2K, PP5, 11'd396}:  return 1'b1;
            {FFT_2K, PP5, 11'd430}:  return 1'b1;
            {FFT_2K, PP5, 11'd518}:  return 1'b1;
            {FFT_2K, PP5, 11'd576}:  return 1'b1;
            {FFT_2K, PP5, 11'd601}:  return 1'b1;
            {FFT_2K, PP5, 11'd646}:  return 1'b1;
            {FFT_2K, PP5, 11'd776}:  return 1'b1;
            {FFT_2K, PP5, 11'd804}:  return 1'b1;
            {FFT_2K, PP5, 11'd814}:  return 1'b1;
            {FFT_2K, PP5, 11'd816}:  return 1'b1;
            {FFT_2K, PP5, 11'd852}:  return 1'b1;
            {FFT_2K, PP5, 11'd876}:  return 1'b1;
            {FFT_2K, PP5, 11'd898}:  return 1'b1;
            {FFT_2K, PP5, 11'd919}:  return 1'b1;
            {FFT_2K, PP5, 11'd972}:  return 1'b1;
            {FFT_2K, PP5, 11'd984}:  return 1'b1;
            {FFT_2K, PP5, 11'd1022}: return 1'b1;
            {FFT_2K, PP5, 11'd1032}: return 1'b1;
            {FFT_2K, PP5, 11'd1044}: return 1'b1;
            {FFT_2K, PP5, 11'd1104}: return 1'b1;
            {FFT_2K, PP5, 11'd1201}: return 1'b1;
            {FFT_2K, PP5, 11'd1212}: return 1'b1;
            {FFT_2K, PP5, 11'd1248}: return 1'b1;
            {FFT_2K, PP5, 11'd1277}: return 1'b1;
            {FFT_2K, PP5, 11'd1488}: return 1'b1;
            {FFT_2K, PP5, 11'd1495}: return 1'b1;
            {FFT_2K, PP5, 11'd1522}: return 1'b1;
            {FFT_2K, PP5, 11'd1572}: return 1'b1;
            {FFT_2K, PP7, 11'd4}:    return 1'b1;
            {FFT_2K, PP7, 11'd91}:   return 1'b1;
            {FFT_2K, PP7, 11'd116}:  return 1'b1;
            {FFT_2K, PP7, 11'd120}:  return 1'b1;
            {FFT_2K, PP7, 11'd196}:  return 1'b1;
            {FFT_2K, PP7, 11'd216}:  return 1'b1;
            {FFT_2K, PP7, 11'd240}:  return 1'b1;
            {FFT_2K, PP7, 11'd264}:  return 1'b1;
            {FFT_2K, PP7, 11'd312}:  return 1'b1;
            {FFT_2K, PP7, 11'd360}:  return 1'b1;
            {FFT_2K, PP7, 11'd391}:  return 1'b1;
            {FFT_2K, PP7, 11'd430}:  return 1'b1;
            {FFT_2K, PP7, 11'd454}:  return 1'b1;
            {FFT_2K, PP7, 11'd456}:  return 1'b1;
            {FFT_2K, PP7, 11'd480}:  return 1'b1;
            {FFT_2K, PP7, 11'd485}:  return 1'b1;
            {FFT_2K, PP7, 11'd518}:  return 1'b1;
            {FFT_2K, PP7, 11'd528}:  return 1'b1;
            {FFT_2K, PP7, 11'd562}:  return 1'b1;
            {FFT_2K, PP7, 11'd601}:  return 1'b1;
            {FFT_2K, PP7, 11'd624}:  return 1'b1;
            {FFT_2K, PP7, 11'd646}:  return 1'b1;
            {FFT_2K, PP7, 11'd648}:  return 1'b1;
            {FFT_2K, PP7, 11'd672}:  return 1'b1;
            {FFT_2K, PP7, 11'd696}:  return 1'b1;
            {FFT_2K, PP7, 11'd720}:  return 1'b1;
            {FFT_2K, PP7, 11'd768}:  return 1'b1;
            {FFT_2K, PP7, 11'd776}:  return 1'b1;
            {FFT_2K, PP7, 11'd814}:  return 1'b1;
            {FFT_2K, PP7, 11'd871}:  return 1'b1;
            {FFT_2K, PP7, 11'd917}:  return 1'b1;
            {FFT_2K, PP7, 11'd985}:  return 1'b1;
            {FFT_2K, PP7, 11'd1022}: return 1'b1;
            {FFT_2K, PP7, 11'd1152}: return 1'b1;
            {FFT_2K, PP7, 11'd1201}: return 1'b1;
            {FFT_2K, PP7, 11'd1272}: return 1'b1;
            {FFT_2K, PP7, 11'd1296}: return 1'b1;
            {FFT_2K, PP7, 11'd1344}: return 1'b1;
            {FFT_2K, PP7, 11'd1368}: return 1'b1;
            {FFT_2K, PP7, 11'd1369}: return 1'b1;
            {FFT_2K, PP7, 11'd1392}: return 1'b1;
            {FFT_2K, PP7, 11'd1399}: return 1'b1;
            {FFT_2K, PP7, 11'd1495}: return 1'b1;
            {FFT_2K, PP7, 11'd1512}: return 1'b1;
            {FFT_2K, PP7, 11'd1522}: return 1'b1;
            default:                 return 1'b0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    logic gclk;
    logic restart;
    logic gate_enable;

    // Also open the gate on a configuration change, since one that disables
    // the block drops every pair, on car_valid in case pipe_active rises only
    // with carrier 0, and on an abort that follows a long gap.
    assign gate_enable = pipe_active | car_valid | sym_abort | restart;

    che_clock_gate clock_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Tracked configuration
    // ------------------------------------------------------------------------
    logic [17:0] tracked;
    logic        fft_2k;
    logic [2:0]  pattern;
    logic [11:0] l_data;
    logic        closing;

    // enable, fft_size, pilot_pattern, l_data and closing
    assign restart = active_config[17:0] != tracked;
    assign fft_2k  = tracked[1];
    assign pattern = tracked[4:2];
    assign l_data  = tracked[16:5];
    assign closing = tracked[17];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            tracked <= '0;
        end else if (restart) begin
            tracked <= active_config[17:0];
        end
    end

    // ------------------------------------------------------------------------
    // Pattern and frame constants
    // ------------------------------------------------------------------------
    logic [15:0] pattern_row;
    logic [1:0]  pattern_amp;
    logic [1:0]  dx_shift;
    logic [2:0]  dx_mask;
    logic [3:0]  dy_mask;
    logic [4:0]  scatter_mask;
    logic        extra_allowed;
    logic [12:0] p2_count;
    logic [12:0] data_end;
    logic [12:0] frame_last;

    // Dx = 3 << dx_shift, Dy = dy_mask + 1, Dx*Dy = 3 * (scatter_mask + 1)
    always_comb begin
        case (pattern)
            3'd0:    pattern_row = {2'd0, 2'd0, 3'd0, 4'd3,  5'd3 };
            3'd1:    pattern_row = {2'd0, 2'd1, 3'd1, 4'd1,  5'd3 };
            3'd2:    pattern_row = {2'd1, 2'd1, 3'd1, 4'd3,  5'd7 };
            3'd3:    pattern_row = {2'd1, 2'd2, 3'd3, 4'd1,  5'd7 };
            3'd4:    pattern_row = {2'd2, 2'd2, 3'd3, 4'd3,  5'd15};
            3'd5:    pattern_row = {2'd2, 2'd3, 3'd7, 4'd1,  5'd15};
            3'd6:    pattern_row = {2'd2, 2'd3, 3'd7, 4'd3,  5'd31};
            default: pattern_row = {2'd2, 2'd1, 3'd1, 4'd15, 5'd31};
        endcase
    end

    // Pattern fields
    assign pattern_amp  = pattern_row[15:14];
    assign dx_shift     = pattern_row[13:12];
    assign dx_mask      = pattern_row[11:9];
    assign dy_mask      = pattern_row[8:5];
    assign scatter_mask = pattern_row[4:0];

    // Frame-closing pilot at Kmax - 1
    assign extra_allowed = fft_2k ? (pattern == PP7) : ((pattern == PP4) || (pattern == PP5));

    assign p2_count = fft_2k ? 13'd8 : 13'd16;

    // Frame lengths
    // Registered for timing: they settle in the cycle after a restart, long
    // before the next lock reads them.
    always_ff @(posedge gclk) begin
        data_end   <= p2_count + {1'b0, l_data};
        frame_last <= p2_count + {1'b0, l_data} - {12'd0, ~closing};
    end

    // ------------------------------------------------------------------------
    // Symbol start
    // ------------------------------------------------------------------------
    logic        start;
    logic        finish;
    logic [12:0] l_index;
    logic        wrap;
    logic [12:0] l_step;
    logic        step_pn;
    logic [3:0]  l_triple;
    logic        start_locked;
    logic        step_p2;
    logic        step_data;
    logic        step_acq;
    logic [4:0]  step_phase;

    // Burst edges
    assign start  = car_valid & car_first;
    assign finish = car_valid & car_last;

    // Next symbol index and its chip
    // A wrap needs no lookup, because pn_0 is 0.
    assign wrap    = l_index >= frame_last;
    assign l_step  = wrap ? 13'd0 : l_index + 13'd1;
    assign step_pn = ~wrap & ~l_index[12] & CHIPS_AFTER[~l_index[11:0]];

    // Kind of the next symbol
    assign start_locked = locked & ~restart;
    assign step_p2      = l_step < p2_count;
    assign step_data    = ~step_p2 & (l_step < data_end);
    assign step_acq     = ~acquired & (l_step == 13'd0);

    // Scattered offset Dx * (l mod Dy), kept modulo the power-of-two part of
    // Dx*Dy; the factor 3 of both is tested on the carrier index instead.
    assign l_triple   = l_step[3:0] + {l_step[2:0], 1'b0};
    assign step_phase = {1'b0, l_triple & dy_mask} << dx_shift;

    // ------------------------------------------------------------------------
    // Symbol state
    // ------------------------------------------------------------------------
    logic       sym_locked;
    logic       sym_p2;
    logic       sym_data;
    logic       sym_first;
    logic       sym_acq;
    logic [4:0] sym_phase;
    logic       sym_pn;
    logic       sym_open;
    logic       sym_aborted;

    // Attributes of the symbol in progress
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sym_locked <= 1'b0;
            sym_p2     <= 1'b0;
            sym_data   <= 1'b0;
            sym_first  <= 1'b0;
            sym_acq    <= 1'b0;
            sym_phase  <= '0;
            sym_pn     <= 1'b0;
        end else if (start) begin
            sym_locked <= start_locked;
            sym_p2     <= start_locked & step_p2;
            sym_data   <= start_locked & step_data;
            sym_first  <= start_locked & step_data & (l_step == p2_count);
            sym_acq    <= start_locked & step_acq;
            sym_phase  <= step_phase;
            sym_pn     <= step_pn;
        end
    end

    // Open and aborted flags
    // An abort in the cycle of a start belongs to the symbol before it.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sym_open    <= 1'b0;
            sym_aborted <= 1'b0;
        end else begin
            sym_open    <= start | (sym_open & ~finish);
            sym_aborted <= ~start & (sym_aborted | sym_abort);
        end
    end

    // ------------------------------------------------------------------------
    // Carrier classification
    // ------------------------------------------------------------------------
    logic        carrier_locked;
    logic        carrier_p2;
    logic        carrier_data;
    logic        carrier_acq;
    logic        carrier_pn;
    logic [4:0]  carrier_phase;
    logic [10:0] w_now;
    logic [10:0] w_state;
    logic        w_bit;
    logic        triple;
    logic        scattered;
    logic        closing_grid;
    logic        closing_extra;
    logic        edge_pilot;
    logic        pattern_pilot;
    logic        framed;
    logic        pilot;

    // Attributes for this carrier
    assign carrier_locked = start ? start_locked : sym_locked;
    assign carrier_p2     = start ? start_locked & step_p2 : sym_p2;
    assign carrier_data   = start ? start_locked & step_data : sym_data;
    assign carrier_acq    = start ? start_locked & step_acq : sym_acq;
    assign carrier_pn     = start ? step_pn : sym_pn;
    assign carrier_phase  = start ? step_phase : sym_phase;

    // Carrier sequence w_k
    assign w_now = start ? W_SEED : w_state;
    assign w_bit = w_now[10];

    always_ff @(posedge gclk) begin
        if (car_valid) begin
            w_state <= {w_now[9:0], w_now[10] ^ w_now[8]};
        end
    end

    // Pilot rules
    assign triple        = multiple_of_three(car_index);
    assign scattered     = triple & (((car_index[4:0] ^ carrier_phase) & scatter_mask) == 5'd0);
    assign closing_grid  = triple & ((car_index[2:0] & dx_mask) == 3'd0);
    assign closing_extra = extra_allowed & (car_index == (fft_2k ? 11'd1703 : 11'd851));
    assign edge_pilot    = car_first | car_last;
    assign pattern_pilot = (carrier_data ? scattered : closing_grid | closing_extra) | edge_pilot;
    assign framed        = carrier_p2 ? triple : pattern_pilot;
    assign pilot         = carrier_locked & (framed | (carrier_data & continual_pilot(fft_2k, pattern, car_index)));

    // Carrier outputs
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pil_pilot <= 1'b0;
            pil_sign  <= 1'b0;
            pil_amp   <= 2'd0;
            car_p2    <= 1'b0;
            car_write <= 1'b0;
            car_send  <= 1'b0;
            car_acq   <= 1'b0;
        end else begin
            pil_pilot <= car_valid & pilot;
            pil_sign  <= car_valid & pilot & (w_bit ^ carrier_pn);
            pil_amp   <= (car_valid & pilot & framed) ? (carrier_p2 ? 2'd3 : pattern_amp) : 2'd0;
            car_p2    <= car_valid & carrier_p2;
            car_write <= car_valid & carrier_locked & (acquired | carrier_acq);
            car_send  <= car_valid & carrier_locked & acquired;
            car_acq   <= car_valid & carrier_acq;
        end
    end

    // ------------------------------------------------------------------------
    // Grid test
    // ------------------------------------------------------------------------
    logic                grid_pilot;
    logic                grid_blank;
    logic signed [9:0]   grid_y0r;
    logic signed [9:0]   grid_y0i;
    logic signed [9:0]   grid_y1r;
    logic signed [9:0]   grid_y1i;
    logic                six_pilot;
    logic                branch1_due;
    logic                branch1_late;
    logic                branch1_issue;
    logic                six0_due;
    logic                six1_due;
    logic                six1_issue;
    logic                slot_issue;
    logic                last_due;
    logic                prev_w;
    logic                six_w;
    logic                six_flip;
    logic signed [9:0]   prev0_r;
    logic signed [9:0]   prev0_i;
    logic signed [9:0]   prev1_r;
    logic signed [9:0]   prev1_i;
    logic signed [9:0]   six0_r;
    logic signed [9:0]   six0_i;
    logic signed [9:0]   six1_r;
    logic signed [9:0]   six1_i;
    logic signed [9:0]   hold1_r;
    logic signed [9:0]   hold1_i;
    logic signed [9:0]   newer_r;
    logic signed [9:0]   newer_i;
    logic signed [9:0]   older_r;
    logic signed [9:0]   older_i;
    logic                flip;
    logic signed [19:0]  product_rr;
    logic signed [19:0]  product_ii;
    logic signed [19:0]  product_ir;
    logic signed [19:0]  product_ri;
    logic signed [19:0]  square_r;
    logic signed [19:0]  square_i;
    logic signed [9:0]   operand_newer_r;
    logic signed [9:0]   operand_newer_i;
    logic signed [9:0]   operand_older_r;
    logic signed [9:0]   operand_older_i;
    logic                operand_valid;
    logic                operand_first;
    logic                operand_paired;
    logic                operand_six;
    logic                operand_flip;
    logic                operand_final;
    logic signed [19:0]  held_rr;
    logic signed [19:0]  held_ii;
    logic signed [19:0]  held_ir;
    logic signed [19:0]  held_ri;
    logic signed [19:0]  held_square_r;
    logic signed [19:0]  held_square_i;
    logic                held_valid;
    logic                held_first;
    logic                held_paired;
    logic                held_six;
    logic                held_flip;
    logic                held_final;
    logic signed [20:0]  pair_re;
    logic signed [20:0]  pair_im;
    logic        [19:0]  energy;
    logic signed [20:0]  term_re;
    logic signed [20:0]  term_im;
    logic        [19:0]  term_energy;
    logic                term_valid;
    logic                term_first;
    logic                term_paired;
    logic                term_six;
    logic                term_flip;
    logic                term_final;
    logic                negate;
    logic signed [30:0]  add_re;
    logic signed [30:0]  add_im;
    logic signed [30:0]  base_re;
    logic signed [30:0]  base_im;
    logic signed [30:0]  total_re;
    logic signed [30:0]  total_im;
    logic signed [30:0]  sum_re;
    logic signed [30:0]  sum_im;
    logic signed [30:0]  six_re;
    logic signed [30:0]  six_im;
    logic        [29:0]  sum_energy;
    logic                sums_final;
    logic        [31:0]  magnitude;
    logic        [31:0]  six_magnitude;
    logic                grid_pairs;
    logic                grid;

    // Multiplier slots
    // A pilot takes the 3-apart slots of branch 0 and 1 in its own cycle and
    // the next. One with a partner six carriers back takes four instead:
    // 3-apart branch 0, 6-apart branch 0, 6-apart branch 1, 3-apart branch 1.
    // The last pilot has none of the 6-apart slots, which would come after
    // the verdict. A symbol start takes the multipliers from the late slots
    // of a symbol that it cuts short.
    // operand_paired still holds the flag of the pilot before, which had a
    // partner 3 back exactly when this one has a partner 6 back.
    assign grid_pilot    = car_valid & triple;
    assign six_pilot     = ~start & ~car_last & operand_paired;
    assign six1_issue    = six1_due & ~start;
    assign branch1_issue = branch1_due | (branch1_late & ~start);
    assign slot_issue    = grid_pilot | six0_due | six1_issue | branch1_issue;

    // Continual pilots count as 0
    // In data symbols they stand 3 or 6 carriers from scattered pilots, and
    // their pairs would add the same share to the sums in every symbol.
    assign grid_blank = continual_pilot(fft_2k, pattern, car_index);
    assign grid_y0r   = grid_blank ? 10'sd0 : y0r;
    assign grid_y0i   = grid_blank ? 10'sd0 : y0i;
    assign grid_y1r   = grid_blank ? 10'sd0 : y1r;
    assign grid_y1i   = grid_blank ? 10'sd0 : y1i;

    // Multiplier operands
    always_comb begin
        if (grid_pilot) begin
            older_r = prev0_r;
            older_i = prev0_i;
        end else if (six0_due) begin
            older_r = six0_r;
            older_i = six0_i;
        end else if (six1_issue) begin
            older_r = six1_r;
            older_i = six1_i;
        end else begin
            older_r = prev1_r;
            older_i = prev1_i;
        end
    end

    assign newer_r = grid_pilot ? grid_y0r : hold1_r;
    assign newer_i = grid_pilot ? grid_y0i : hold1_i;

    // s3 in the 3-apart slots, s6 in the 6-apart ones
    assign flip = grid_pilot              ? (prev_w ^ w_bit)
                : (six0_due | six1_issue) ? six_flip
                :                           (prev_w ^ six_w);

    // Products Y[3m-3] * conj(Y[3m]) or Y[3m-6] * conj(Y[3m]), and |Y[3m]|^2
    assign product_rr = operand_older_r * operand_newer_r;
    assign product_ii = operand_older_i * operand_newer_i;
    assign product_ir = operand_older_i * operand_newer_r;
    assign product_ri = operand_older_r * operand_newer_i;
    assign square_r   = operand_newer_r * operand_newer_r;
    assign square_i   = operand_newer_i * operand_newer_i;
    assign pair_re    = held_rr + held_ii;
    assign pair_im    = held_ir - held_ri;
    assign energy     = 20'(held_square_r + held_square_i);

    // Pilot samples
    // six0 takes Y0[3m-3] from the operand register in the cycle after the
    // pilot, as prev0 holds Y0[3m] by then. six1 takes Y1[3m-3] from prev1
    // before the 3-apart slot of branch 1 moves Y1[3m] there.
    always_ff @(posedge gclk) begin
        if (grid_pilot) begin
            prev0_r  <= grid_y0r;
            prev0_i  <= grid_y0i;
            hold1_r  <= grid_y1r;
            hold1_i  <= grid_y1i;
            prev_w   <= w_bit;
            six_w    <= prev_w;
            six_flip <= six_w ^ w_bit;
        end
        if (branch1_due || six0_due) begin
            six0_r <= operand_older_r;
            six0_i <= operand_older_i;
        end
        if (branch1_due || six1_issue) begin
            six1_r <= prev1_r;
            six1_i <= prev1_i;
        end
        if (branch1_issue) begin
            prev1_r <= hold1_r;
            prev1_i <= hold1_i;
        end
    end

    // Operand stage
    // The slot select, each multiply and the sums take a stage each,
    // because the select fans out to every partial product.
    always_ff @(posedge gclk) begin
        if (grid_pilot || six1_issue || branch1_issue) begin
            operand_newer_r <= newer_r;
            operand_newer_i <= newer_i;
        end
        if (slot_issue) begin
            operand_older_r <= older_r;
            operand_older_i <= older_i;
            operand_six     <= six0_due | six1_issue;
            operand_flip    <= flip;
        end
        if (grid_pilot) begin
            operand_first  <= start;
            operand_paired <= ~start;
        end else begin
            operand_first  <= 1'b0;
        end
    end

    // Product stage
    always_ff @(posedge gclk) begin
        if (operand_valid) begin
            held_rr       <= product_rr;
            held_ii       <= product_ii;
            held_ir       <= product_ir;
            held_ri       <= product_ri;
            held_square_r <= square_r;
            held_square_i <= square_i;
            held_paired   <= operand_paired;
            held_six      <= operand_six;
            held_flip     <= operand_flip;
        end
        held_first <= operand_valid & operand_first;
    end

    // Sum stage
    always_ff @(posedge gclk) begin
        if (held_valid) begin
            term_re     <= pair_re;
            term_im     <= pair_im;
            term_energy <= energy;
            term_paired <= held_paired;
            term_six    <= held_six;
            term_flip   <= held_flip;
        end
        term_first <= held_valid & held_first;
    end

    // Grid pipeline flags
    // A new symbol start cancels a verdict still in the pipeline, at every
    // stage, so that a late verdict is never checked against the kind of
    // the symbol that has just started.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            branch1_due   <= 1'b0;
            branch1_late  <= 1'b0;
            six0_due      <= 1'b0;
            six1_due      <= 1'b0;
            last_due      <= 1'b0;
            operand_valid <= 1'b0;
            operand_final <= 1'b0;
            held_valid    <= 1'b0;
            held_final    <= 1'b0;
            term_valid    <= 1'b0;
            term_final    <= 1'b0;
            sums_final    <= 1'b0;
        end else begin
            branch1_due   <= grid_pilot & ~six_pilot;
            branch1_late  <= six1_issue;
            six0_due      <= grid_pilot & six_pilot;
            six1_due      <= six0_due;
            last_due      <= grid_pilot & car_last;
            operand_valid <= slot_issue;
            operand_final <= branch1_due & last_due & ~start;
            held_valid    <= operand_valid;
            held_final    <= operand_valid & operand_final & ~start;
            term_valid    <= held_valid;
            term_final    <= held_valid & held_final & ~start;
            sums_final    <= term_valid & term_final & ~start;
        end
    end

    // Accumulation with s3 = (1 - 2*w[3m-3]) * (1 - 2*w[3m]) or
    // s6 = (1 - 2*w[3m-6]) * (1 - 2*w[3m])
    // A negative sign inverts the term and adds one as the carry in.
    assign negate   = term_paired & term_flip;
    assign add_re   = term_paired ? 31'(term_re) ^ {31{term_flip}} : 31'sd0;
    assign add_im   = term_paired ? 31'(term_im) ^ {31{term_flip}} : 31'sd0;
    assign base_re  = term_first ? 31'sd0 : (term_six ? six_re : sum_re);
    assign base_im  = term_first ? 31'sd0 : (term_six ? six_im : sum_im);
    assign total_re = base_re + add_re + 31'(negate);
    assign total_im = base_im + add_im + 31'(negate);

    // Accumulators
    // The two correlations share one adder. The first term of a symbol is
    // unpaired and adds zero, so it clears both.
    always_ff @(posedge gclk) begin
        if (term_valid && !term_six) begin
            sum_re     <= total_re;
            sum_im     <= total_im;
            sum_energy <= (term_first ? 30'd0 : sum_energy) + {10'd0, term_energy};
        end
        if (term_valid && (term_six || term_first)) begin
            six_re <= total_re;
            six_im <= total_im;
        end
    end

    // Verdict 4 * max(|Ar| + |Ai|, |Cr| + |Ci|) > B
    assign magnitude     = 32'(sum_re[29:0] ^ {30{sum_re[30]}})
                         + 32'(sum_im[29:0] ^ {30{sum_im[30]}})
                         + 32'(sum_re[30])
                         + 32'(sum_im[30]);
    assign six_magnitude = 32'(six_re[29:0] ^ {30{six_re[30]}})
                         + 32'(six_im[29:0] ^ {30{six_im[30]}})
                         + 32'(six_re[30])
                         + 32'(six_im[30]);
    assign grid_pairs    = ({magnitude, 2'b00} > {4'd0, sum_energy})
                         | ({six_magnitude, 2'b00} > {4'd0, sum_energy});

    // ------------------------------------------------------------------------
    // Gap test
    // ------------------------------------------------------------------------
    logic        [2:0]        gap_phase;
    logic                     gap_block;
    logic        [2:0]        pilot_phase;
    logic                     pilot_block;
    logic signed [9:0]        sample0_r;
    logic signed [9:0]        sample0_i;
    logic signed [9:0]        sample1_r;
    logic signed [9:0]        sample1_i;
    logic        [2:0]        sample_phase;
    logic                     sample_w;
    logic                     sample_first;
    logic                     sample_output;
    logic                     sample_summed;
    logic        [3:0]        gap_issue;
    logic                     channel_branch;
    logic                     channel_imag;
    logic                     channel_swap;
    logic signed [9:0]        channel_r;
    logic signed [9:0]        channel_i;
    logic signed [11:0]       pair;
    logic signed [13:0]       turned;
    logic signed [13:0]       gap_term;
    logic                     gap_negate;
    logic                     integrate_valid;
    logic signed [19:0]       integrate_term;
    logic signed [19:0]       integral1_base;
    logic signed [19:0]       integral2_base;
    logic        [3:0][19:0]  integral1;
    logic        [3:0][19:0]  integral2;
    logic                     comb_valid;
    logic signed [19:0]       decimated;
    logic signed [19:0]       previous1;
    logic signed [19:0]       previous2;
    logic signed [12:0]       comb_out;
    logic        [3:0][19:0]  delay1;
    logic        [3:0][19:0]  delay2;
    logic                     square_valid;
    logic signed [12:0]       rounded;
    logic                     energy_valid;
    logic        [22:0]       square_gap;
    logic        [30:0]       gap_energy;
    logic                     grid_gap;

    // Squarer
    // Rows a[i] * (2**(2i) + 2**(2i+1) * a[11:i+1]) hold half the partial
    // products of a full multiplier. |rnd(u)| stays below 2561, so 12 bits
    // of absolute value and 23 of square are enough.
    function automatic logic [22:0] square(input logic signed [12:0] value);
        logic [11:0] absolute;
        logic [22:0] total;
        absolute = 12'(value[12] ? -value : value);
        total     = 23'd0;
        for (int i = 0; i < 12; i++) begin
            total = total + ({23{absolute[i]}} & ((23'(absolute >> (i + 1)) << (2 * i + 2)) | (23'd1 << (2 * i))));
        end
        return total;
    endfunction

    // Pilot index m, modulo 8 and past the first block
    assign pilot_phase = start ? 3'd0 : gap_phase;
    assign pilot_block = ~start & gap_block;

    always_ff @(posedge gclk) begin
        if (grid_pilot) begin
            gap_phase <= pilot_phase + 3'd1;
            gap_block <= pilot_block | (pilot_phase == 3'd7);
        end
    end

    // Pilot samples, continual pilots included
    always_ff @(posedge gclk) begin
        if (grid_pilot) begin
            sample0_r     <= y0r;
            sample0_i     <= y0i;
            sample1_r     <= y1r;
            sample1_i     <= y1i;
            sample_phase  <= pilot_phase;
            sample_w      <= w_bit;
            sample_first  <= start;
            sample_output <= pilot_phase == 3'd7;
            sample_summed <= pilot_block & (pilot_phase == 3'd7);
        end
    end

    // Turn stage
    // The four channels (branch 0 re and im, then branch 1) take one cycle
    // each after the pilot. v is 7 * a for an even m and 5 * (a + b) for an
    // odd one, with a and b the parts of z that the turn by (-j)**(m/2)
    // brings to this channel.
    assign channel_branch = gap_issue[2] | gap_issue[3];
    assign channel_imag   = gap_issue[1] | gap_issue[3];
    assign channel_swap   = sample_phase[1] ^ channel_imag;
    assign channel_r      = channel_branch ? sample1_r : sample0_r;
    assign channel_i      = channel_branch ? sample1_i : sample0_i;

    always_comb begin
        if (!sample_phase[0]) begin
            pair = 12'(channel_swap ? channel_i : channel_r);
        end else if (channel_swap) begin
            pair = 12'(channel_i) - 12'(channel_r);
        end else begin
            pair = 12'(channel_i) + 12'(channel_r);
        end
    end

    assign turned = sample_phase[0] ? (14'(pair) <<< 2) + 14'(pair)
                                    : (14'(pair) <<< 3) - 14'(pair);

    always_ff @(posedge gclk) begin
        if (gap_issue != 4'd0) begin
            gap_term   <= turned;
            gap_negate <= sample_phase[2] ^ sample_w ^ (channel_imag & sample_phase[1]);
        end
    end

    // Integrator stage
    // Each array is a ring of the four channels that turns by one entry per
    // channel, so the head holds the channel in turn and the tail takes its
    // new value. Both integrators wrap at 20 bits, which every u_m fits in.
    assign integrate_term = 20'(gap_term) ^ {20{gap_negate}};
    assign integral1_base = sample_first ? 20'sd0 : integral1[0];
    assign integral2_base = sample_first ? 20'sd0 : integral2[0];

    always_ff @(posedge gclk) begin
        if (integrate_valid) begin
            integral1 <= {20'(integral1_base + integrate_term + 20'(gap_negate)), integral1[3:1]};
            integral2 <= {20'(integral2_base + integral1_base + integrate_term + 20'(gap_negate)),
                          integral2[3:1]};
        end
    end

    // Comb stage at m = 8k + 7
    // The two delays hold w[k-1] and w[k-2], so u = w[k] - 2*w[k-1] + w[k-2].
    // They restart at k = 0, whose partial output is not summed.
    assign decimated = integral2[3];
    assign previous1 = delay1[0];
    assign previous2 = sample_summed ? delay2[0] : 20'sd0;
    assign comb_out  = 13'((decimated - (previous1 <<< 1) + previous2 + 20'sd64) >>> 7);

    always_ff @(posedge gclk) begin
        if (comb_valid) begin
            delay1  <= {decimated, delay1[3:1]};
            delay2  <= {sample_summed ? previous1 : 20'sd0, delay2[3:1]};
            rounded <= comb_out;
        end
    end

    // Square and energy stages
    always_ff @(posedge gclk) begin
        if (square_valid) begin
            square_gap <= square(rounded);
        end
    end

    always_ff @(posedge gclk) begin
        if (start) begin
            gap_energy <= 31'd0;
        end else if (energy_valid) begin
            gap_energy <= gap_energy + 31'(square_gap);
        end
    end

    // Gap pipeline flags
    // The channels of a pilot finish well before the next pilot, and a
    // symbol start cancels those still in flight as it does the sums.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gap_issue       <= 4'd0;
            integrate_valid <= 1'b0;
            comb_valid      <= 1'b0;
            square_valid    <= 1'b0;
            energy_valid    <= 1'b0;
        end else begin
            gap_issue       <= {gap_issue[2:0] & {3{~start}}, grid_pilot};
            integrate_valid <= (gap_issue != 4'd0) & ~start;
            comb_valid      <= integrate_valid & sample_output & ~start;
            square_valid    <= comb_valid & sample_summed & ~start;
            energy_valid    <= square_valid & ~start;
        end
    end

    // Verdict, the pair test or 32 * E < B
    assign grid_gap = (gap_energy[30:25] == 6'd0) & ({gap_energy[24:0], 5'b00000} < sum_energy);
    assign grid     = grid_pairs | grid_gap;

    // ------------------------------------------------------------------------
    // Search and lock
    // ------------------------------------------------------------------------
    logic verdict;
    logic verdict_pending;
    logic lock_now;
    logic drop_now;
    logic acquire_now;
    logic [1:0] run;
    logic [1:0] first_grid;
    logic [1:0] data_run;
    logic first_drop;
    logic run_drop;

    // Verdict outcome
    assign verdict         = sums_final & ~start & ~sym_abort & ~sym_aborted;
    assign verdict_pending = (operand_valid & operand_final) | (held_valid & held_final)
                           | (term_valid & term_final) | sums_final;
    assign lock_now        = verdict & ~locked & run[1] & ~grid;
    assign first_drop      = sym_first & grid & first_grid[1] & first_grid[0];
    assign run_drop        = sym_data & grid & data_run[1] & data_run[0];
    assign drop_now        = verdict & locked & ((sym_p2 & ~grid) | first_drop | run_drop);
    assign acquire_now     = verdict & locked & sym_acq & ~drop_now;

    // Search run, counted to two
    // A symbol without a verdict clears the run.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 2'b00;
        end else if (restart || lock_now || sym_abort) begin
            run <= 2'b00;
        end else if (start && (sym_open || verdict_pending)) begin
            run <= 2'b00;
        end else if (verdict && !locked) begin
            run <= grid ? {run[0], 1'b1} : 2'b00;
        end
    end

    // Grids of the last two first data symbols
    // A chance grid on a data symbol must not drop the lock, so the first
    // data symbol drops it only at the third grid running.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            first_grid <= 2'b00;
        end else if (restart || lock_now || drop_now) begin
            first_grid <= 2'b00;
        end else if (verdict && locked && sym_first) begin
            first_grid <= {first_grid[0], grid};
        end
    end

    // Data symbols with the grid running, counted to three
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            data_run <= 2'b00;
        end else if (restart || lock_now || drop_now) begin
            data_run <= 2'b00;
        end else if (verdict && locked && sym_data) begin
            data_run <= grid ? data_run + {1'b0, ~(data_run[1] & data_run[0])} : 2'b00;
        end
    end

    // Lock and symbol index
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            locked   <= 1'b0;
            acquired <= 1'b0;
            l_index  <= '0;
        end else if (restart || drop_now) begin
            locked   <= 1'b0;
            acquired <= 1'b0;
            l_index  <= '0;
        end else if (lock_now) begin
            locked   <= 1'b1;
            l_index  <= p2_count;
        end else begin
            if (acquire_now) begin
                acquired <= 1'b1;
            end
            if (start && start_locked) begin
                l_index  <= l_step;
            end
        end
    end

    // Lock loss pulse
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            lock_lost_set <= 1'b0;
        end else begin
            lock_lost_set <= drop_now;
        end
    end

    // Frames longer than 4096 symbols show l modulo 4096.
    assign symbol = l_index[11:0];

endmodule
