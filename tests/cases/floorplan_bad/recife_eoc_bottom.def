# recife_eoc of release 1.2 after the ECO, cut down to rows 0 to 8 of the bottom strip from x 6480 um to
# 6780 um, with the cells that stand in them and without fill cells. The rows are packed to 100%
# in places, so the rows group of check_floorplan.py must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN recife_eoc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14510000 655240 ) ;
ROW ROW_0 CoreSite 6480000 3780 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 6480000 7560 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 6480000 11340 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 6480000 15120 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 6480000 18900 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 6480000 22680 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 6480000 26460 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 6480000 30240 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 6480000 34020 N DO 625 BY 1 STEP 480 0 ;

COMPONENTS 690 ;
    - _14318_ sg13g2_buf_1 + PLACED ( 6647520 3780 ) FN ;
    - _14324_ sg13g2_buf_1 + PLACED ( 6583680 18900 ) N ;
    - _14786_ sg13g2_inv_1 + PLACED ( 6584160 7560 ) FS ;
    - _14787_ sg13g2_mux2_2 + PLACED ( 6728160 3780 ) N ;
    - _14791_ sg13g2_o21ai_1 + PLACED ( 6600000 15120 ) FS ;
    - _15205_ sg13g2_nand3_1 + PLACED ( 6676320 3780 ) N ;
    - _15206_ sg13g2_nor2b_1 + PLACED ( 6690720 3780 ) FN ;
    - _15210_ sg13g2_nor2_1 + PLACED ( 6692640 7560 ) FS ;
    - _15211_ sg13g2_inv_1 + PLACED ( 6637920 11340 ) FN ;
    - _15212_ sg13g2_nand2b_1 + PLACED ( 6689760 15120 ) FS ;
    - _15213_ sg13g2_nor2b_1 + PLACED ( 6684000 15120 ) S ;
    - _15214_ sg13g2_nor2b_1 + PLACED ( 6672000 37800 ) S ;
    - _15215_ sg13g2_nand3_1 + PLACED ( 6687840 7560 ) S ;
    - _15216_ sg13g2_inv_1 + PLACED ( 6682560 7560 ) S ;
    - _15217_ sg13g2_nor2_1 + PLACED ( 6679680 7560 ) FS ;
    - _15218_ sg13g2_nor2_1 + PLACED ( 6696000 11340 ) N ;
    - _15219_ sg13g2_o21ai_1 + PLACED ( 6693600 11340 ) FN ;
    - _15220_ sg13g2_and4_1 + PLACED ( 6686880 18900 ) FN ;
    - _15221_ sg13g2_nor2b_1 + PLACED ( 6677280 15120 ) S ;
    - _15222_ sg13g2_and3_2 + PLACED ( 6693120 18900 ) N ;
    - _15223_ sg13g2_nor2b_1 + PLACED ( 6675840 30240 ) S ;
    - _15224_ sg13g2_nor3_1 + PLACED ( 6688320 3780 ) N ;
    - _15225_ sg13g2_nand3_1 + PLACED ( 6690240 7560 ) S ;
    - _15226_ sg13g2_inv_1 + PLACED ( 6643680 3780 ) FN ;
    - _15227_ sg13g2_nand2_1 + PLACED ( 6639360 3780 ) FN ;
    - _15228_ sg13g2_nor2_1 + PLACED ( 6635040 3780 ) FN ;
    - _15229_ sg13g2_nor2_1 + PLACED ( 6639360 15120 ) FS ;
    - _15230_ sg13g2_a21oi_1 + PLACED ( 6643680 15120 ) S ;
    - _15231_ sg13g2_nand2_1 + PLACED ( 6629280 3780 ) N ;
    - _15232_ sg13g2_inv_1 + PLACED ( 6635040 18900 ) N ;
    - _15233_ sg13g2_nand2_1 + PLACED ( 6631200 3780 ) FN ;
    - _15234_ sg13g2_inv_1 + PLACED ( 6637920 15120 ) FS ;
    - _15235_ sg13g2_nand2_1 + PLACED ( 6636000 22680 ) FS ;
    - _15236_ sg13g2_nand2_1 + PLACED ( 6705600 26460 ) FN ;
    - _15238_ sg13g2_inv_1 + PLACED ( 6725280 22680 ) FS ;
    - _15239_ sg13g2_and2_1 + PLACED ( 6709920 30240 ) FS ;
    - _15240_ sg13g2_inv_1 + PLACED ( 6678240 30240 ) FS ;
    - _15241_ sg13g2_nor3_1 + PLACED ( 6692160 15120 ) S ;
    - _15242_ sg13g2_and2_1 + PLACED ( 6690720 18900 ) N ;
    - _15244_ sg13g2_and2_1 + PLACED ( 6684480 18900 ) FN ;
    - _15245_ sg13g2_inv_1 + PLACED ( 6661920 22680 ) FS ;
    - _15248_ sg13g2_a221oi_1 + PLACED ( 6679200 37800 ) S ;
    - _15249_ sg13g2_nor3_1 + PLACED ( 6682080 18900 ) FN ;
    - _15250_ sg13g2_nor3_1 + PLACED ( 6683520 3780 ) FN ;
    - _15251_ sg13g2_nor3_1 + PLACED ( 6674880 7560 ) FS ;
    - _15252_ sg13g2_nand2_1 + PLACED ( 6699840 18900 ) N ;
    - _15254_ sg13g2_inv_1 + PLACED ( 6669600 22680 ) S ;
    - _15255_ sg13g2_nor2b_1 + PLACED ( 6686400 15120 ) S ;
    - _15256_ sg13g2_a21oi_1 + PLACED ( 6685440 37800 ) S ;
    - _15257_ sg13g2_inv_1 + PLACED ( 6652320 30240 ) FS ;
    - _15258_ sg13g2_a22oi_1 + PLACED ( 6674400 37800 ) S ;
    - _15259_ sg13g2_nand2_1 + PLACED ( 6677280 37800 ) FS ;
    - _15268_ sg13g2_a22oi_1 + PLACED ( 6719040 37800 ) S ;
    - _15269_ sg13g2_o21ai_1 + PLACED ( 6713280 37800 ) FS ;
    - _15270_ sg13g2_mux2_1 + PLACED ( 6613920 7560 ) FS ;
    - _15271_ sg13g2_inv_1 + PLACED ( 6660480 22680 ) FS ;
    - _15273_ sg13g2_inv_1 + PLACED ( 6679200 26460 ) FN ;
    - _15274_ sg13g2_a21oi_1 + PLACED ( 6683040 37800 ) S ;
    - _15279_ sg13g2_a221oi_1 + PLACED ( 6714240 34020 ) N ;
    - _15280_ sg13g2_inv_1 + PLACED ( 6718080 34020 ) N ;
    - _15282_ sg13g2_inv_1 + PLACED ( 6674880 26460 ) FN ;
    - _15283_ sg13g2_inv_1 + PLACED ( 6658080 37800 ) FS ;
    - _15284_ sg13g2_a22oi_1 + PLACED ( 6678720 34020 ) N ;
    - _15285_ sg13g2_inv_1 + PLACED ( 6681600 34020 ) N ;
    - _15286_ sg13g2_a221oi_1 + PLACED ( 6683040 34020 ) N ;
    - _15287_ sg13g2_a22oi_1 + PLACED ( 6722400 37800 ) S ;
    - _15288_ sg13g2_o21ai_1 + PLACED ( 6710880 37800 ) FS ;
    - _15289_ sg13g2_nor2b_1 + PLACED ( 6703200 26460 ) N ;
    - _15290_ sg13g2_inv_1 + PLACED ( 6713760 26460 ) FN ;
    - _15293_ sg13g2_a22oi_1 + PLACED ( 6708480 26460 ) FN ;
    - _15294_ sg13g2_o21ai_1 + PLACED ( 6711360 26460 ) FN ;
    - _15296_ sg13g2_inv_1 + PLACED ( 6691200 34020 ) FN ;
    - _15304_ sg13g2_nand2b_1 + PLACED ( 6701760 22680 ) FS ;
    - _15305_ sg13g2_a22oi_1 + PLACED ( 6775200 18900 ) N ;
    - _15306_ sg13g2_nand2_1 + PLACED ( 6775200 15120 ) FS ;
    - _15323_ sg13g2_a22oi_1 + PLACED ( 6769440 18900 ) FN ;
    - _15324_ sg13g2_nand2_1 + PLACED ( 6767520 18900 ) N ;
    - _15327_ sg13g2_a22oi_1 + PLACED ( 6777120 15120 ) FS ;
    - _15335_ sg13g2_inv_1 + PLACED ( 6778080 18900 ) FN ;
    - _15336_ sg13g2_a22oi_1 + PLACED ( 6772320 18900 ) FN ;
    - _15337_ sg13g2_nand2_1 + PLACED ( 6765600 18900 ) N ;
    - _15340_ sg13g2_a22oi_1 + PLACED ( 6751680 37800 ) FS ;
    - _15341_ sg13g2_nand2_1 + PLACED ( 6762720 37800 ) S ;
    - _15343_ sg13g2_a22oi_1 + PLACED ( 6750720 18900 ) N ;
    - _15344_ sg13g2_inv_1 + PLACED ( 6749280 18900 ) FN ;
    - _15346_ sg13g2_nand2_1 + PLACED ( 6754560 37800 ) S ;
    - _15347_ sg13g2_a22oi_1 + PLACED ( 6739200 11340 ) N ;
    - _15348_ sg13g2_inv_1 + PLACED ( 6744480 11340 ) N ;
    - _15349_ sg13g2_a22oi_1 + PLACED ( 6749280 30240 ) S ;
    - _15350_ sg13g2_inv_1 + PLACED ( 6752160 30240 ) FS ;
    - _15351_ sg13g2_a22oi_1 + PLACED ( 6708000 18900 ) N ;
    - _15352_ sg13g2_inv_1 + PLACED ( 6710880 18900 ) N ;
    - _15353_ sg13g2_a22oi_1 + PLACED ( 6736320 15120 ) FS ;
    - _15354_ sg13g2_nand2_1 + PLACED ( 6734400 15120 ) FS ;
    - _15355_ sg13g2_a22oi_1 + PLACED ( 6744960 30240 ) FS ;
    - _15356_ sg13g2_inv_1 + PLACED ( 6747840 30240 ) FS ;
    - _15357_ sg13g2_nor2b_1 + PLACED ( 6646080 15120 ) FS ;
    - _15358_ sg13g2_inv_1 + PLACED ( 6663360 22680 ) FS ;
    - _15360_ sg13g2_nor2_1 + PLACED ( 6674400 34020 ) FN ;
    - _15371_ sg13g2_nand2_1 + PLACED ( 6659520 37800 ) FS ;
    - _15375_ sg13g2_o21ai_1 + PLACED ( 6661440 37800 ) S ;
    - _15381_ sg13g2_a22oi_1 + PLACED ( 6671520 34020 ) N ;
    - _15382_ sg13g2_inv_1 + PLACED ( 6670080 34020 ) FN ;
    - _15383_ sg13g2_a22oi_1 + PLACED ( 6659520 30240 ) FS ;
    - _15385_ sg13g2_a22oi_1 + PLACED ( 6656640 30240 ) FS ;
    - _15386_ sg13g2_a22oi_1 + PLACED ( 6667200 34020 ) N ;
    - _15387_ sg13g2_a22oi_1 + PLACED ( 6667200 30240 ) FS ;
    - _15388_ sg13g2_a22oi_1 + PLACED ( 6676320 26460 ) N ;
    - _15389_ sg13g2_a22oi_1 + PLACED ( 6666720 22680 ) FS ;
    - _15390_ sg13g2_a22oi_1 + PLACED ( 6671040 22680 ) FS ;
    - _15500_ sg13g2_nand2_1 + PLACED ( 6622560 22680 ) FS ;
    - _15501_ sg13g2_nand4_1 + PLACED ( 6641760 30240 ) FS ;
    - _15502_ sg13g2_o21ai_1 + PLACED ( 6633600 22680 ) FS ;
    - _15510_ sg13g2_or2_1 + PLACED ( 6638880 18900 ) N ;
    - _15526_ sg13g2_a22oi_1 + PLACED ( 6643680 18900 ) FN ;
    - _15527_ sg13g2_inv_1 + PLACED ( 6647040 30240 ) FS ;
    - _15528_ sg13g2_nor2b_1 + PLACED ( 6644640 30240 ) FS ;
    - _15529_ sg13g2_inv_1 + PLACED ( 6655200 30240 ) FS ;
    - _15530_ sg13g2_o21ai_1 + PLACED ( 6636480 18900 ) N ;
    - _15531_ sg13g2_a22oi_1 + PLACED ( 6686880 34020 ) N ;
    - _19172_ sg13g2_a22oi_1 + PLACED ( 6505440 11340 ) N ;
    - _19173_ sg13g2_a22oi_1 + PLACED ( 6538080 30240 ) S ;
    - _19174_ sg13g2_a22oi_1 + PLACED ( 6536640 22680 ) S ;
    - _19179_ sg13g2_a22oi_1 + PLACED ( 6555840 7560 ) FS ;
    - _19180_ sg13g2_and4_2 + PLACED ( 6553920 26460 ) N ;
    - _19188_ sg13g2_a22oi_1 + PLACED ( 6507840 7560 ) S ;
    - _19254_ sg13g2_a22oi_1 + PLACED ( 6511680 26460 ) FN ;
    - _19255_ sg13g2_a22oi_1 + PLACED ( 6540960 30240 ) S ;
    - _19256_ sg13g2_a22oi_1 + PLACED ( 6533760 22680 ) FS ;
    - _19257_ sg13g2_a22oi_1 + PLACED ( 6551040 30240 ) S ;
    - _19258_ sg13g2_and4_2 + PLACED ( 6542400 22680 ) FS ;
    - _19291_ sg13g2_a22oi_1 + PLACED ( 6512160 22680 ) FS ;
    - _19292_ sg13g2_a22oi_1 + PLACED ( 6536640 26460 ) FN ;
    - _19293_ sg13g2_a22oi_1 + PLACED ( 6533760 26460 ) N ;
    - _19294_ sg13g2_a22oi_1 + PLACED ( 6539520 22680 ) FS ;
    - _19295_ sg13g2_and4_2 + PLACED ( 6543840 26460 ) N ;
    - _19328_ sg13g2_a22oi_1 + PLACED ( 6544320 34020 ) FN ;
    - _21661_ sg13g2_inv_1 + PLACED ( 6461280 22680 ) FS ;
    - _22262_ sg13g2_a22oi_1 + PLACED ( 6555360 22680 ) FS ;
    - _22263_ sg13g2_inv_1 + PLACED ( 6575520 7560 ) S ;
    - _22278_ sg13g2_a22oi_1 + PLACED ( 6549600 22680 ) FS ;
    - _22279_ sg13g2_inv_1 + PLACED ( 6553920 22680 ) S ;
    - _22286_ sg13g2_a22oi_1 + PLACED ( 6548160 30240 ) FS ;
    - _22287_ sg13g2_inv_1 + PLACED ( 6553920 30240 ) FS ;
    - _22351_ sg13g2_a22oi_1 + PLACED ( 6549600 15120 ) S ;
    - _22352_ sg13g2_inv_1 + PLACED ( 6552480 15120 ) FS ;
    - _22363_ sg13g2_a22oi_1 + PLACED ( 6546720 22680 ) S ;
    - _22364_ sg13g2_inv_1 + PLACED ( 6552480 22680 ) FS ;
    - _22365_ sg13g2_a22oi_1 + PLACED ( 6554880 3780 ) N ;
    - _22366_ sg13g2_inv_1 + PLACED ( 6553920 15120 ) FS ;
    - _22367_ sg13g2_a22oi_1 + PLACED ( 6556320 18900 ) N ;
    - _22368_ sg13g2_inv_1 + PLACED ( 6558240 22680 ) FS ;
    - _22371_ sg13g2_a22oi_1 + PLACED ( 6553440 18900 ) N ;
    - _22372_ sg13g2_inv_1 + PLACED ( 6548160 15120 ) FS ;
    - _22433_ sg13g2_a22oi_1 + PLACED ( 6477120 7560 ) FS ;
    - _22434_ sg13g2_inv_1 + PLACED ( 6483360 7560 ) FS ;
    - _22436_ sg13g2_nand2_1 + PLACED ( 6508320 11340 ) N ;
    - _22437_ sg13g2_o21ai_1 + PLACED ( 6510720 7560 ) S ;
    - _22438_ sg13g2_a22oi_1 + PLACED ( 6486240 3780 ) N ;
    - _22439_ sg13g2_inv_1 + PLACED ( 6484800 3780 ) N ;
    - _22445_ sg13g2_a22oi_1 + PLACED ( 6502560 11340 ) N ;
    - _22446_ sg13g2_inv_1 + PLACED ( 6507360 34020 ) N ;
    - _22448_ sg13g2_a22oi_1 + PLACED ( 6486240 7560 ) FS ;
    - _22449_ sg13g2_inv_1 + PLACED ( 6489120 3780 ) N ;
    - _22450_ sg13g2_a22oi_1 + PLACED ( 6481440 11340 ) N ;
    - _22451_ sg13g2_inv_1 + PLACED ( 6484320 11340 ) N ;
    - _22453_ sg13g2_a22oi_1 + PLACED ( 6474720 15120 ) FS ;
    - _22454_ sg13g2_inv_1 + PLACED ( 6478080 22680 ) FS ;
    - _22455_ sg13g2_a22oi_1 + PLACED ( 6483360 15120 ) S ;
    - _22456_ sg13g2_inv_1 + PLACED ( 6489120 15120 ) FS ;
    - _22462_ sg13g2_a22oi_1 + PLACED ( 6468960 15120 ) FS ;
    - _22463_ sg13g2_inv_1 + PLACED ( 6467520 15120 ) FS ;
    - _22521_ sg13g2_a22oi_1 + PLACED ( 6461760 26460 ) N ;
    - _22522_ sg13g2_inv_1 + PLACED ( 6482880 22680 ) FS ;
    - _22523_ sg13g2_a22oi_1 + PLACED ( 6462720 22680 ) FS ;
    - _22524_ sg13g2_inv_1 + PLACED ( 6481440 22680 ) FS ;
    - _22525_ sg13g2_a22oi_1 + PLACED ( 6474240 7560 ) FS ;
    - _22526_ sg13g2_inv_1 + PLACED ( 6480000 7560 ) FS ;
    - _22531_ sg13g2_a22oi_1 + PLACED ( 6472800 11340 ) N ;
    - _22532_ sg13g2_inv_1 + PLACED ( 6475680 11340 ) N ;
    - _22533_ sg13g2_a22oi_1 + PLACED ( 6468480 11340 ) N ;
    - _22534_ sg13g2_inv_1 + PLACED ( 6471360 11340 ) N ;
    - _22535_ sg13g2_a22oi_1 + PLACED ( 6473760 22680 ) FS ;
    - _22536_ sg13g2_inv_1 + PLACED ( 6476640 22680 ) FS ;
    - _22537_ sg13g2_a22oi_1 + PLACED ( 6471840 15120 ) FS ;
    - _22538_ sg13g2_inv_1 + PLACED ( 6469920 18900 ) N ;
    - _22539_ sg13g2_a22oi_1 + PLACED ( 6478560 11340 ) N ;
    - _22540_ sg13g2_inv_1 + PLACED ( 6484800 7560 ) FS ;
    - _22543_ sg13g2_a22oi_1 + PLACED ( 6465600 22680 ) FS ;
    - _22544_ sg13g2_inv_1 + PLACED ( 6468480 22680 ) FS ;
    - _22546_ sg13g2_inv_1 + PLACED ( 6468480 18900 ) N ;
    - _22600_ sg13g2_a22oi_1 + PLACED ( 6540000 15120 ) FS ;
    - _22601_ sg13g2_inv_1 + PLACED ( 6526560 3780 ) FN ;
    - _22602_ sg13g2_nand2_1 + PLACED ( 6543840 11340 ) N ;
    - _22603_ sg13g2_o21ai_1 + PLACED ( 6537600 15120 ) FS ;
    - _22604_ sg13g2_a22oi_1 + PLACED ( 6522720 15120 ) FS ;
    - _22605_ sg13g2_inv_1 + PLACED ( 6521280 15120 ) S ;
    - _22610_ sg13g2_a22oi_1 + PLACED ( 6530880 22680 ) S ;
    - _22611_ sg13g2_inv_1 + PLACED ( 6529440 22680 ) S ;
    - _22612_ sg13g2_a22oi_1 + PLACED ( 6536160 18900 ) FN ;
    - _22613_ sg13g2_inv_1 + PLACED ( 6534240 15120 ) S ;
    - _22614_ sg13g2_a22oi_1 + PLACED ( 6544800 18900 ) FN ;
    - _22615_ sg13g2_inv_1 + PLACED ( 6546720 15120 ) FS ;
    - _22618_ sg13g2_a22oi_1 + PLACED ( 6527040 15120 ) FS ;
    - _22619_ sg13g2_inv_1 + PLACED ( 6525600 15120 ) S ;
    - _22624_ sg13g2_a22oi_1 + PLACED ( 6531360 15120 ) FS ;
    - _22625_ sg13g2_inv_1 + PLACED ( 6529920 15120 ) S ;
    - _22677_ sg13g2_a22oi_1 + PLACED ( 6522240 22680 ) FS ;
    - _22678_ sg13g2_inv_1 + PLACED ( 6511200 30240 ) FS ;
    - _22688_ sg13g2_inv_1 + PLACED ( 6532320 30240 ) FS ;
    - _22689_ sg13g2_a22oi_1 + PLACED ( 6508800 26460 ) FN ;
    - _22690_ sg13g2_inv_1 + PLACED ( 6533760 30240 ) FS ;
    - _22695_ sg13g2_a22oi_1 + PLACED ( 6519360 22680 ) FS ;
    - _22696_ sg13g2_inv_1 + PLACED ( 6509760 30240 ) FS ;
    - _22701_ sg13g2_a22oi_1 + PLACED ( 6529440 30240 ) FS ;
    - _22756_ sg13g2_a22oi_1 + PLACED ( 6492000 26460 ) FN ;
    - _22757_ sg13g2_inv_1 + PLACED ( 6499200 26460 ) N ;
    - _22758_ sg13g2_a22oi_1 + PLACED ( 6492480 22680 ) FS ;
    - _22759_ sg13g2_inv_1 + PLACED ( 6490560 26460 ) N ;
    - _22768_ sg13g2_a22oi_1 + PLACED ( 6492960 15120 ) FS ;
    - _22769_ sg13g2_inv_1 + PLACED ( 6487680 15120 ) S ;
    - _22774_ sg13g2_a22oi_1 + PLACED ( 6497280 15120 ) S ;
    - _22775_ sg13g2_inv_1 + PLACED ( 6495840 15120 ) S ;
    - _22777_ sg13g2_inv_1 + PLACED ( 6505920 34020 ) N ;
    - _22781_ sg13g2_inv_1 + PLACED ( 6504480 30240 ) FS ;
    - _22834_ sg13g2_a22oi_1 + PLACED ( 6468000 26460 ) N ;
    - _22835_ sg13g2_inv_1 + PLACED ( 6486240 15120 ) FS ;
    - _22836_ sg13g2_a22oi_1 + PLACED ( 6486240 22680 ) FS ;
    - _22837_ sg13g2_inv_1 + PLACED ( 6489120 22680 ) FS ;
    - _22839_ sg13g2_inv_1 + PLACED ( 6473760 34020 ) FN ;
    - _22846_ sg13g2_a22oi_1 + PLACED ( 6480000 26460 ) N ;
    - _22847_ sg13g2_inv_1 + PLACED ( 6489120 26460 ) N ;
    - _22848_ sg13g2_a22oi_1 + PLACED ( 6482880 26460 ) FN ;
    - _22849_ sg13g2_inv_1 + PLACED ( 6479520 34020 ) N ;
    - _22850_ sg13g2_a22oi_1 + PLACED ( 6474240 26460 ) N ;
    - _22851_ sg13g2_inv_1 + PLACED ( 6470880 26460 ) FN ;
    - _22852_ sg13g2_a22oi_1 + PLACED ( 6477600 15120 ) FS ;
    - _22853_ sg13g2_inv_1 + PLACED ( 6480480 15120 ) FS ;
    - _22858_ sg13g2_a22oi_1 + PLACED ( 6477120 26460 ) N ;
    - _22859_ sg13g2_inv_1 + PLACED ( 6485760 26460 ) N ;
    - _27209_ sg13g2_nor2_1 + PLACED ( 6639360 26460 ) N ;
    - _27210_ sg13g2_nand2_1 + PLACED ( 6613920 30240 ) S ;
    - _27211_ sg13g2_o21ai_1 + PLACED ( 6612000 22680 ) S ;
    - _27212_ sg13g2_o21ai_1 + PLACED ( 6617760 22680 ) S ;
    - _27213_ sg13g2_nand2_1 + PLACED ( 6610080 22680 ) FS ;
    - _27214_ sg13g2_o21ai_1 + PLACED ( 6607680 22680 ) S ;
    - _27215_ sg13g2_inv_1 + PLACED ( 6633120 26460 ) N ;
    - _27216_ sg13g2_a21oi_1 + PLACED ( 6628800 22680 ) FS ;
    - _27217_ sg13g2_and2_1 + PLACED ( 6631200 22680 ) FS ;
    - _27218_ sg13g2_a21oi_1 + PLACED ( 6636960 26460 ) FN ;
    - _27219_ sg13g2_nor2b_1 + PLACED ( 6624480 22680 ) S ;
    - _27220_ sg13g2_inv_1 + PLACED ( 6614400 22680 ) FS ;
    - _27221_ sg13g2_a21oi_1 + PLACED ( 6634560 26460 ) N ;
    - _27222_ sg13g2_nand3_1 + PLACED ( 6635040 34020 ) N ;
    - _27223_ sg13g2_nand2_1 + PLACED ( 6639840 30240 ) FS ;
    - _27224_ sg13g2_nor2_1 + PLACED ( 6630240 30240 ) S ;
    - _27225_ sg13g2_inv_1 + PLACED ( 6626400 30240 ) S ;
    - _27226_ sg13g2_nand2_1 + PLACED ( 6621600 30240 ) S ;
    - _27227_ sg13g2_a22oi_1 + PLACED ( 6623520 30240 ) FS ;
    - _27228_ sg13g2_nand3_1 + PLACED ( 6627840 30240 ) FS ;
    - _27229_ sg13g2_xnor2_1 + PLACED ( 6615840 30240 ) S ;
    - _27230_ sg13g2_a22oi_1 + PLACED ( 6612000 34020 ) FN ;
    - _27231_ sg13g2_inv_1 + PLACED ( 6602880 37800 ) S ;
    - _27318_ sg13g2_inv_1 + PLACED ( 6578880 37800 ) FS ;
    - _27319_ sg13g2_nor2_1 + PLACED ( 6578880 34020 ) N ;
    - _27320_ sg13g2_a21oi_1 + PLACED ( 6580320 37800 ) S ;
    - _27321_ sg13g2_nor2_1 + PLACED ( 6582240 30240 ) FS ;
    - _27322_ sg13g2_nor2b_1 + PLACED ( 6572160 30240 ) FS ;
    - _27323_ sg13g2_nor2b_1 + PLACED ( 6574560 30240 ) FS ;
    - _27324_ sg13g2_o21ai_1 + PLACED ( 6576480 37800 ) FS ;
    - _27325_ sg13g2_a21oi_1 + PLACED ( 6576960 30240 ) S ;
    - _27326_ sg13g2_xnor2_1 + PLACED ( 6575040 26460 ) FN ;
    - _27327_ sg13g2_nor2_1 + PLACED ( 6576000 18900 ) FN ;
    - _27328_ sg13g2_nor4_1 + PLACED ( 6579360 30240 ) FS ;
    - _27330_ sg13g2_xnor2_1 + PLACED ( 6580800 26460 ) FN ;
    - _27331_ sg13g2_nor2_1 + PLACED ( 6578880 26460 ) N ;
    - _27332_ sg13g2_inv_1 + PLACED ( 6601440 37800 ) FS ;
    - _27334_ sg13g2_nand4_1 + PLACED ( 6599520 34020 ) N ;
    - _27335_ sg13g2_nor3_1 + PLACED ( 6584160 30240 ) FS ;
    - _27654_ sg13g2_o21ai_1 + PLACED ( 6635520 15120 ) S ;
    - _27655_ sg13g2_o21ai_1 + PLACED ( 6630240 18900 ) FN ;
    - _27656_ sg13g2_nand2_1 + PLACED ( 6615840 22680 ) FS ;
    - _27657_ sg13g2_o21ai_1 + PLACED ( 6620160 22680 ) S ;
    - _27662_ sg13g2_nor3_1 + PLACED ( 6677280 7560 ) FS ;
    - _27663_ sg13g2_nor2b_1 + PLACED ( 6698880 7560 ) FS ;
    - _27664_ sg13g2_o21ai_1 + PLACED ( 6694560 7560 ) S ;
    - _27665_ sg13g2_nor2_1 + PLACED ( 6679680 15120 ) FS ;
    - _27666_ sg13g2_o21ai_1 + PLACED ( 6681600 15120 ) S ;
    - _27670_ sg13g2_nor4_1 + PLACED ( 6710880 7560 ) FS ;
    - _27671_ sg13g2_nor2_1 + PLACED ( 6712320 18900 ) N ;
    - _27672_ sg13g2_and3_2 + PLACED ( 6713760 7560 ) S ;
    - _27673_ sg13g2_nor4_1 + PLACED ( 6657600 3780 ) N ;
    - _27674_ sg13g2_nor4_1 + PLACED ( 6668640 3780 ) FN ;
    - _27675_ sg13g2_and2_1 + PLACED ( 6673920 3780 ) N ;
    - _27676_ sg13g2_nor4_1 + PLACED ( 6744000 3780 ) FN ;
    - _27677_ sg13g2_nor3_1 + PLACED ( 6709440 11340 ) N ;
    - _27678_ sg13g2_nand4_1 + PLACED ( 6706560 11340 ) FN ;
    - _27679_ sg13g2_nor4_1 + PLACED ( 6711840 11340 ) N ;
    - _27680_ sg13g2_nand4_1 + PLACED ( 6706080 7560 ) FS ;
    - _27681_ sg13g2_nor2_1 + PLACED ( 6708960 7560 ) S ;
    - _27682_ sg13g2_nor2b_1 + PLACED ( 6697920 11340 ) FN ;
    - _27683_ sg13g2_or3_1 + PLACED ( 6696480 18900 ) N ;
    - _27684_ sg13g2_nand3_1 + PLACED ( 6705120 18900 ) N ;
    - _27685_ sg13g2_a21oi_1 + PLACED ( 6702720 18900 ) FN ;
    - _27686_ sg13g2_nor3_1 + PLACED ( 6703680 7560 ) S ;
    - _27687_ sg13g2_and4_1 + PLACED ( 6704640 3780 ) FN ;
    - _27688_ sg13g2_o21ai_1 + PLACED ( 6700320 11340 ) N ;
    - _27689_ sg13g2_and4_1 + PLACED ( 6702720 11340 ) FN ;
    - _27690_ sg13g2_nand2b_1 + PLACED ( 6700800 15120 ) S ;
    - _27691_ sg13g2_and3_2 + PLACED ( 6697440 15120 ) S ;
    - _27692_ sg13g2_nor4_1 + PLACED ( 6694560 15120 ) FS ;
    - _27693_ sg13g2_nand3_1 + PLACED ( 6632640 18900 ) N ;
    - _27694_ sg13g2_o21ai_1 + PLACED ( 6641280 18900 ) N ;
    - _27695_ sg13g2_a21oi_1 + PLACED ( 6641280 15120 ) FS ;
    - _27696_ sg13g2_inv_1 + PLACED ( 6686400 7560 ) S ;
    - _27697_ sg13g2_nor3_1 + PLACED ( 6684000 7560 ) FS ;
    - _27698_ sg13g2_nor2_1 + PLACED ( 6640800 7560 ) FS ;
    - _28003_ sg13g2_a21o_1 + PLACED ( 6661440 7560 ) S ;
    - _28007_ sg13g2_inv_1 + PLACED ( 6656640 37800 ) FS ;
    - _28008_ sg13g2_o21ai_1 + PLACED ( 6659040 34020 ) N ;
    - _28011_ sg13g2_a22oi_1 + PLACED ( 6656160 34020 ) N ;
    - _28012_ sg13g2_a22oi_1 + PLACED ( 6694080 22680 ) S ;
    - _28013_ sg13g2_inv_1 + PLACED ( 6690720 22680 ) S ;
    - _28014_ sg13g2_a22oi_1 + PLACED ( 6687840 30240 ) FS ;
    - _28015_ sg13g2_a22oi_1 + PLACED ( 6696960 22680 ) FS ;
    - _28016_ sg13g2_inv_1 + PLACED ( 6699840 22680 ) FS ;
    - clk_gate_delay_418316 sg13g2_buf_2 + PLACED ( 6615360 15120 ) FS ;
    - clk_gate_delay_428317 sg13g2_buf_2 + PLACED ( 6617760 15120 ) FS ;
    - clk_gate_delay_438318 sg13g2_buf_2 + PLACED ( 6620160 15120 ) FS ;
    - clk_gate_delay_448319 sg13g2_buf_2 + PLACED ( 6622560 15120 ) FS ;
    - clk_gate_delay_458320 sg13g2_buf_2 + PLACED ( 6624960 15120 ) FS ;
    - clk_trunk_west_1 sg13g2_buf_16 + FIXED ( 6753600 18900 ) N ;
    - clkbuf_0__00369_ sg13g2_buf_4 + PLACED ( 6653760 3780 ) N ;
    - clkbuf_0__00434_ sg13g2_buf_4 + PLACED ( 6654720 22680 ) FS ;
    - clkbuf_0__00435_ sg13g2_buf_4 + PLACED ( 6672960 11340 ) N ;
    - clkbuf_0__00437_ sg13g2_buf_2 + PLACED ( 6707520 30240 ) FS ;
    - clkbuf_1_0__f__00369_ sg13g2_buf_8 + PLACED ( 6755040 34020 ) N ;
    - clkbuf_leaf_0_pclk sg13g2_buf_4 + PLACED ( 6609600 18900 ) N ;
    - clkbuf_leaf_13_clk_tap_center_clk sg13g2_inv_2 + PLACED ( 6692160 22680 ) FS ;
    - clkbuf_leaf_1__00369_ sg13g2_buf_8 + PLACED ( 6732960 30240 ) FS ;
    - clkbuf_leaf_1_pclk sg13g2_buf_4 + PLACED ( 6632160 30240 ) FS ;
    - clkbuf_leaf_2__00369_ sg13g2_buf_8 + PLACED ( 6756480 37800 ) FS ;
    - clkbuf_leaf_2_pclk sg13g2_buf_4 + PLACED ( 6665280 15120 ) FS ;
    - clkbuf_leaf_4_clk_tap_center_clk sg13g2_inv_4 + PLACED ( 6604800 30240 ) FS ;
    - clkbuf_leaf_6__00408_ sg13g2_inv_4 + PLACED ( 6535200 30240 ) FS ;
    - clkbuf_leaf_7__00408_ sg13g2_inv_4 + PLACED ( 6513120 7560 ) FS ;
    - clkbuf_leaf_7__00409_ sg13g2_buf_8 + PLACED ( 6502560 26460 ) N ;
    - clkbuf_leaf_7_pclk sg13g2_buf_4 + PLACED ( 6730080 22680 ) FS ;
    - clkbuf_leaf_8__00408_ sg13g2_inv_4 + PLACED ( 6563520 22680 ) FS ;
    - clkbuf_leaf_8__00409_ sg13g2_buf_8 + PLACED ( 6499680 34020 ) N ;
    - clkbuf_leaf_9_pclk sg13g2_buf_4 + PLACED ( 6753120 26460 ) N ;
    - clockgate$_2 sg13g2_slgcp_1 + PLACED ( 6666720 7560 ) S ;
    - clockgate$_3 sg13g2_slgcp_1 + PLACED ( 6669120 15120 ) S ;
    - clockgate$_4 sg13g2_slgcp_1 + PLACED ( 6663840 37800 ) S ;
    - clockgate$_5 sg13g2_slgcp_1 + PLACED ( 6679680 30240 ) FS ;
    - fanout10889 sg13g2_buf_1 + PLACED ( 6513120 18900 ) N ;
    - fanout10892 sg13g2_buf_1 + PLACED ( 6549120 34020 ) N ;
    - fanout10893 sg13g2_buf_1 + PLACED ( 6552960 3780 ) N ;
    - fanout10894 sg13g2_buf_1 + PLACED ( 6492000 18900 ) N ;
    - fanout10932 sg13g2_buf_1 + PLACED ( 6487200 26460 ) N ;
    - fanout10935 sg13g2_buf_1 + PLACED ( 6633120 3780 ) N ;
    - fanout10954 sg13g2_buf_1 + PLACED ( 6582720 37800 ) FS ;
    - fanout10976 sg13g2_buf_1 + PLACED ( 6663840 30240 ) FS ;
    - fanout11066 sg13g2_buf_1 + PLACED ( 6466560 11340 ) N ;
    - fanout11109 sg13g2_buf_1 + PLACED ( 6551520 18900 ) N ;
    - fanout11225 sg13g2_buf_1 + PLACED ( 6542880 18900 ) N ;
    - fanout11226 sg13g2_buf_1 + PLACED ( 6552000 37800 ) FS ;
    - fanout11227 sg13g2_buf_1 + PLACED ( 6604320 34020 ) N ;
    - fanout11234 sg13g2_buf_1 + PLACED ( 6534240 18900 ) N ;
    - fanout11235 sg13g2_buf_1 + PLACED ( 6533280 37800 ) FS ;
    - fanout11241 sg13g2_buf_1 + PLACED ( 6549600 18900 ) N ;
    - fanout8651 sg13g2_buf_1 + PLACED ( 6733920 22680 ) FS ;
    - fanout8732 sg13g2_buf_1 + PLACED ( 6560160 34020 ) N ;
    - hold10076 sg13g2_buf_2 + PLACED ( 6493920 18900 ) N ;
    - hold10078 sg13g2_dlygate4sd1_1 + PLACED ( 6572640 37800 ) FS ;
    - hold10101 sg13g2_dlygate4sd2_1 + PLACED ( 6542880 15120 ) FS ;
    - hold10117 sg13g2_dlygate4sd1_1 + PLACED ( 6570240 22680 ) FS ;
    - hold10119 sg13g2_dlygate4sd1_1 + PLACED ( 6559680 22680 ) FS ;
    - hold10123 sg13g2_buf_1 + PLACED ( 6606240 34020 ) N ;
    - hold10134 sg13g2_dlygate4sd2_1 + PLACED ( 6566400 22680 ) FS ;
    - hold10138 sg13g2_buf_1 + PLACED ( 6471840 34020 ) N ;
    - hold10140 sg13g2_buf_1 + PLACED ( 6468000 34020 ) N ;
    - hold10146 sg13g2_buf_1 + PLACED ( 6547680 18900 ) N ;
    - hold10155 sg13g2_buf_1 + PLACED ( 6517920 7560 ) FS ;
    - hold10158 sg13g2_buf_1 + PLACED ( 6462720 30240 ) FS ;
    - hold10199 sg13g2_dlygate4sd3_1 + PLACED ( 6515040 22680 ) FS ;
    - hold10202 sg13g2_dlygate4sd3_1 + PLACED ( 6494880 26460 ) N ;
    - hold10205 sg13g2_dlygate4sd3_1 + PLACED ( 6463680 34020 ) N ;
    - hold10605 sg13g2_buf_1 + PLACED ( 6579840 18900 ) N ;
    - hold10645 sg13g2_buf_1 + PLACED ( 6676800 34020 ) N ;
    - hold10646 sg13g2_buf_1 + PLACED ( 6697920 3780 ) N ;
    - hold10647 sg13g2_buf_1 + PLACED ( 6708480 3780 ) N ;
    - hold10648 sg13g2_buf_1 + PLACED ( 6688800 37800 ) FS ;
    - hold10649 sg13g2_buf_1 + PLACED ( 6684480 26460 ) N ;
    - hold11352 sg13g2_buf_1 + PLACED ( 6650400 30240 ) FS ;
    - hold11467 sg13g2_buf_1 + PLACED ( 6601440 26460 ) N ;
    - hold11519 sg13g2_buf_1 + PLACED ( 6607680 30240 ) FS ;
    - hold11631 sg13g2_dlygate4sd2_1 + PLACED ( 6725280 37800 ) FS ;
    - hold11634 sg13g2_buf_1 + PLACED ( 6673920 30240 ) FS ;
    - hold11635 sg13g2_buf_1 + PLACED ( 6665280 34020 ) N ;
    - hold11640 sg13g2_buf_1 + PLACED ( 6706560 22680 ) FS ;
    - hold11644 sg13g2_buf_1 + PLACED ( 6661440 34020 ) N ;
    - hold11739 sg13g2_buf_1 + PLACED ( 6637920 37800 ) FS ;
    - hold12030 sg13g2_buf_1 + PLACED ( 6469920 22680 ) FS ;
    - hold12070 sg13g2_dlygate4sd1_1 + PLACED ( 6470400 7560 ) FS ;
    - hold12071 sg13g2_dlygate4sd2_1 + PLACED ( 6475200 3780 ) N ;
    - hold12158 sg13g2_buf_1 + PLACED ( 6480960 3780 ) N ;
    - hold13013 sg13g2_buf_1 + PLACED ( 6462720 18900 ) N ;
    - hold13172 sg13g2_buf_1 + PLACED ( 6468480 7560 ) FS ;
    - hold13174 sg13g2_buf_1 + PLACED ( 6473280 3780 ) N ;
    - hold13213 sg13g2_buf_1 + PLACED ( 6728160 22680 ) FS ;
    - hold13323 sg13g2_buf_1 + PLACED ( 6729120 37800 ) FS ;
    - hold13351 sg13g2_dlygate4sd1_1 + PLACED ( 6735840 22680 ) FS ;
    - hold13400 sg13g2_dlygate4sd2_1 + PLACED ( 6574080 22680 ) FS ;
    - hold13409 sg13g2_buf_1 + PLACED ( 6633120 34020 ) N ;
    - hold14018 sg13g2_buf_2 + PLACED ( 6514560 26460 ) N ;
    - hold14023 sg13g2_buf_1 + PLACED ( 6527520 37800 ) FS ;
    - hold14024 sg13g2_buf_1 + PLACED ( 6619680 30240 ) FS ;
    - hold14037 sg13g2_buf_1 + PLACED ( 6570720 37800 ) FS ;
    - hold14043 sg13g2_buf_1 + PLACED ( 6552000 26460 ) N ;
    - hold14052 sg13g2_buf_1 + PLACED ( 6548160 26460 ) N ;
    - hold14057 sg13g2_buf_1 + PLACED ( 6610080 34020 ) N ;
    - hold14384 sg13g2_buf_1 + PLACED ( 6508800 34020 ) N ;
    - hold14889 sg13g2_buf_1 + PLACED ( 6531360 37800 ) FS ;
    - hold9821 sg13g2_dlygate4sd3_1 + PLACED ( 6578880 15120 ) FS ;
    - hold9835 sg13g2_dlygate4sd3_1 + PLACED ( 6552480 34020 ) N ;
    - hold9856 sg13g2_dlygate4sd3_1 + PLACED ( 6525120 22680 ) FS ;
    - hold9859 sg13g2_dlygate4sd3_1 + PLACED ( 6475200 34020 ) N ;
    - hold9872 sg13g2_dlygate4sd3_1 + PLACED ( 6574560 15120 ) FS ;
    - hold9874 sg13g2_dlygate4sd3_1 + PLACED ( 6516960 15120 ) FS ;
    - hold9878 sg13g2_dlygate4sd3_1 + PLACED ( 6539520 26460 ) N ;
    - hold9879 sg13g2_dlygate4sd3_1 + PLACED ( 6609600 30240 ) FS ;
    - hold9915 sg13g2_dlygate4sd3_1 + PLACED ( 6543840 30240 ) FS ;
    - hold9935 sg13g2_dlygate4sd2_1 + PLACED ( 6636000 30240 ) FS ;
    - hold9963 sg13g2_dlygate4sd2_1 + PLACED ( 6483840 30240 ) FS ;
    - load_slew6763 sg13g2_buf_2 + PLACED ( 6680640 26460 ) N ;
    - load_slew6773 sg13g2_buf_1 + PLACED ( 6608160 34020 ) N ;
    - load_slew6987 sg13g2_buf_1 + PLACED ( 6466080 26460 ) N ;
    - max_length6629 sg13g2_buf_1 + PLACED ( 6585600 18900 ) FN ;
    - max_length6641 sg13g2_buf_1 + PLACED ( 6581760 18900 ) FN ;
    - max_length6875 sg13g2_buf_1 + PLACED ( 6469920 34020 ) N ;
    - max_length6950 sg13g2_buf_2 + PLACED ( 6531840 18900 ) FN ;
    - max_length6968 sg13g2_buf_1 + PLACED ( 6539040 18900 ) N ;
    - max_length6971 sg13g2_buf_1 + PLACED ( 6500640 26460 ) N ;
    - max_length6973 sg13g2_buf_1 + PLACED ( 6484320 22680 ) FS ;
    - max_length7034 sg13g2_buf_1 + PLACED ( 6587520 18900 ) N ;
    - max_length7063 sg13g2_buf_1 + PLACED ( 6488160 18900 ) N ;
    - max_length7064 sg13g2_buf_1 + PLACED ( 6577920 18900 ) N ;
    - port_buffer10651 sg13g2_buf_2 + PLACED ( 6611520 7560 ) FS ;
    - port_buffer10652 sg13g2_buf_2 + PLACED ( 6617280 3780 ) N ;
    - port_buffer10659 sg13g2_buf_2 + PLACED ( 6749280 3780 ) N ;
    - port_buffer10660 sg13g2_buf_2 + PLACED ( 6735360 11340 ) N ;
    - port_buffer10661 sg13g2_buf_2 + PLACED ( 6718560 7560 ) FS ;
    - port_buffer10662 sg13g2_buf_2 + PLACED ( 6693120 3780 ) N ;
    - port_buffer10663 sg13g2_buf_2 + PLACED ( 6715680 11340 ) N ;
    - port_buffer10664 sg13g2_buf_2 + PLACED ( 6712800 3780 ) N ;
    - port_buffer10665 sg13g2_buf_2 + PLACED ( 6685920 3780 ) N ;
    - port_buffer10666 sg13g2_buf_2 + PLACED ( 6761280 3780 ) N ;
    - port_buffer10667 sg13g2_buf_2 + PLACED ( 6752640 3780 ) N ;
    - port_buffer10668 sg13g2_buf_2 + PLACED ( 6746880 3780 ) N ;
    - port_buffer10669 sg13g2_buf_2 + PLACED ( 6739680 3780 ) N ;
    - port_buffer10670 sg13g2_buf_2 + PLACED ( 6638400 7560 ) FS ;
    - port_buffer10671 sg13g2_buf_2 + PLACED ( 6645120 3780 ) N ;
    - port_buffer10672 sg13g2_buf_2 + PLACED ( 6678720 3780 ) N ;
    - port_buffer10673 sg13g2_buf_2 + PLACED ( 6649440 3780 ) N ;
    - port_buffer10674 sg13g2_buf_2 + PLACED ( 6660480 3780 ) N ;
    - port_buffer10675 sg13g2_buf_2 + PLACED ( 6662880 3780 ) N ;
    - port_buffer10676 sg13g2_buf_2 + PLACED ( 6666240 3780 ) N ;
    - port_buffer10677 sg13g2_buf_2 + PLACED ( 6671520 3780 ) N ;
    - port_buffer10683 sg13g2_buf_2 + PLACED ( 6778560 3780 ) N ;
    - port_buffer10881 sg13g2_buf_2 + PLACED ( 6576960 3780 ) N ;
    - port_buffer10882 sg13g2_buf_2 + PLACED ( 6574560 3780 ) N ;
    - port_buffer10883 sg13g2_buf_2 + PLACED ( 6572160 15120 ) FS ;
    - port_buffer5966 sg13g2_buf_1 + PLACED ( 6664800 7560 ) FS ;
    - port_buffer5968 sg13g2_buf_1 + PLACED ( 6651840 3780 ) FN ;
    - port_buffer5974 sg13g2_buf_2 + PLACED ( 6619680 3780 ) FN ;
    - port_buffer6051 sg13g2_buf_1 + PLACED ( 6696960 7560 ) FS ;
    - port_buffer6159 sg13g2_buf_1 + PLACED ( 6551040 3780 ) N ;
    - port_buffer6160 sg13g2_buf_4 + PLACED ( 6547200 3780 ) FN ;
    - port_buffer6161 sg13g2_buf_2 + PLACED ( 6524160 3780 ) N ;
    - port_buffer6162 sg13g2_buf_2 + PLACED ( 6620640 7560 ) FS ;
    - port_buffer6163 sg13g2_buf_2 + PLACED ( 6624480 3780 ) N ;
    - port_buffer6164 sg13g2_buf_2 + PLACED ( 6623040 7560 ) FS ;
    - port_buffer6173 sg13g2_buf_2 + PLACED ( 6588960 3780 ) FN ;
    - port_buffer6174 sg13g2_buf_2 + PLACED ( 6579360 7560 ) S ;
    - port_buffer6175 sg13g2_buf_2 + PLACED ( 6581760 3780 ) FN ;
    - port_buffer6176 sg13g2_buf_2 + PLACED ( 6544800 3780 ) FN ;
    - port_buffer6177 sg13g2_buf_2 + PLACED ( 6581760 7560 ) S ;
    - port_buffer6178 sg13g2_buf_2 + PLACED ( 6553440 7560 ) S ;
    - port_buffer6179 sg13g2_buf_2 + PLACED ( 6586560 3780 ) FN ;
    - port_buffer6180 sg13g2_buf_2 + PLACED ( 6584160 3780 ) FN ;
    - port_buffer8106 sg13g2_buf_2 + PLACED ( 6681120 3780 ) N ;
    - port_buffer8107 sg13g2_buf_2 + PLACED ( 6636960 3780 ) FN ;
    - port_buffer8108 sg13g2_buf_2 + PLACED ( 6695520 3780 ) N ;
    - port_buffer8118 sg13g2_buf_2 + PLACED ( 6771360 3780 ) FN ;
    - port_buffer8120 sg13g2_buf_2 + PLACED ( 6773760 3780 ) N ;
    - port_buffer8122 sg13g2_buf_2 + PLACED ( 6768960 3780 ) N ;
    - port_buffer8150 sg13g2_buf_2 + PLACED ( 6766560 3780 ) FN ;
    - port_buffer8151 sg13g2_buf_2 + PLACED ( 6755040 3780 ) N ;
    - port_buffer8152 sg13g2_buf_2 + PLACED ( 6710400 3780 ) N ;
    - port_buffer8153 sg13g2_buf_1 + PLACED ( 6702240 3780 ) N ;
    - port_buffer8154 sg13g2_buf_2 + PLACED ( 6699840 3780 ) N ;
    - port_buffer8155 sg13g2_buf_2 + PLACED ( 6701280 7560 ) S ;
    - rebuffer11268 sg13g2_inv_4 + PLACED ( 6731040 37800 ) FS ;
    - rebuffer1477 sg13g2_buf_1 + PLACED ( 6550080 26460 ) FN ;
    - rebuffer1478 sg13g2_buf_1 + PLACED ( 6490080 18900 ) FN ;
    - rebuffer1479 sg13g2_buf_1 + PLACED ( 6529440 37800 ) FS ;
    - rebuffer1496 sg13g2_buf_1 + PLACED ( 6507840 30240 ) S ;
    - rebuffer1497 sg13g2_buf_1 + PLACED ( 6535680 15120 ) FS ;
    - rebuffer1499 sg13g2_buf_1 + PLACED ( 6558240 34020 ) FN ;
    - rebuffer1541 sg13g2_inv_1 + PLACED ( 6665760 30240 ) S ;
    - rebuffer1544 sg13g2_buf_1 + PLACED ( 6717120 37800 ) FS ;
    - rebuffer1546 sg13g2_buf_1 + PLACED ( 6690720 37800 ) FS ;
    - rebuffer1547 sg13g2_inv_1 + PLACED ( 6755040 30240 ) S ;
    - rebuffer1548 sg13g2_inv_1 + PLACED ( 6756480 30240 ) FS ;
    - rebuffer1549 sg13g2_inv_1 + PLACED ( 6774720 30240 ) FS ;
    - rebuffer1550 sg13g2_buf_1 + PLACED ( 6741120 30240 ) S ;
    - rebuffer1551 sg13g2_buf_1 + PLACED ( 6755040 7560 ) FS ;
    - rebuffer1552 sg13g2_buf_1 + PLACED ( 6663360 18900 ) FN ;
    - rebuffer1553 sg13g2_buf_1 + PLACED ( 6590880 18900 ) N ;
    - rebuffer1554 sg13g2_buf_1 + PLACED ( 6664800 22680 ) FS ;
    - rebuffer1555 sg13g2_buf_1 + PLACED ( 6672000 30240 ) S ;
    - rebuffer1740 sg13g2_buf_1 + PLACED ( 6618720 7560 ) S ;
    - rebuffer2276 sg13g2_buf_1 + PLACED ( 6626880 22680 ) FS ;
    - rebuffer2277 sg13g2_buf_1 + PLACED ( 6602400 11340 ) FN ;
    - rebuffer2278 sg13g2_buf_1 + PLACED ( 6642720 7560 ) FS ;
    - rebuffer2279 sg13g2_buf_1 + PLACED ( 6648480 30240 ) S ;
    - rebuffer2280 sg13g2_buf_1 + PLACED ( 6658560 22680 ) FS ;
    - rebuffer2281 sg13g2_buf_1 + PLACED ( 6692640 34020 ) N ;
    - rebuffer2282 sg13g2_buf_1 + PLACED ( 6712320 34020 ) N ;
    - rebuffer2283 sg13g2_buf_1 + PLACED ( 6742560 11340 ) N ;
    - rebuffer2284 sg13g2_buf_1 + PLACED ( 6756000 15120 ) S ;
    - rebuffer2304 sg13g2_buf_1 + PLACED ( 6742080 3780 ) FN ;
    - rebuffer2330 sg13g2_inv_1 + PLACED ( 6481920 15120 ) S ;
    - rebuffer2374 sg13g2_inv_2 + PLACED ( 6465120 18900 ) FN ;
    - rebuffer2438 sg13g2_inv_1 + PLACED ( 6736800 34020 ) N ;
    - rebuffer2478 sg13g2_inv_2 + PLACED ( 6490560 22680 ) S ;
    - rebuffer2521 sg13g2_buf_1 + PLACED ( 6491040 15120 ) S ;
    - rebuffer2541 sg13g2_inv_1 + PLACED ( 6465120 11340 ) N ;
    - rebuffer2554 sg13g2_inv_1 + PLACED ( 6477120 11340 ) N ;
    - rebuffer2655 sg13g2_inv_1 + PLACED ( 6464640 26460 ) N ;
    - rebuffer3504 sg13g2_buf_1 + PLACED ( 6654240 34020 ) N ;
    - rebuffer3505 sg13g2_inv_1 + PLACED ( 6662400 30240 ) FS ;
    - rebuffer3506 sg13g2_inv_1 + PLACED ( 6670560 30240 ) FS ;
    - rebuffer3507 sg13g2_buf_1 + PLACED ( 6663360 34020 ) FN ;
    - rebuffer3747 sg13g2_inv_1 + PLACED ( 6779520 18900 ) N ;
    - rebuffer3748 sg13g2_inv_2 + PLACED ( 6743040 30240 ) FS ;
    - rebuffer3749 sg13g2_inv_1 + PLACED ( 6715200 26460 ) FN ;
    - rebuffer3845 sg13g2_buf_1 + PLACED ( 6489120 7560 ) FS ;
    - rebuffer3849 sg13g2_buf_1 + PLACED ( 6481440 7560 ) S ;
    - rebuffer3857 sg13g2_buf_1 + PLACED ( 6479520 22680 ) S ;
    - rebuffer3866 sg13g2_buf_1 + PLACED ( 6540960 18900 ) FN ;
    - rebuffer3885 sg13g2_buf_1 + PLACED ( 6480960 34020 ) FN ;
    - rebuffer402 sg13g2_inv_1 + PLACED ( 6589440 18900 ) N ;
    - rebuffer403 sg13g2_inv_1 + PLACED ( 6562560 11340 ) FN ;
    - rebuffer420 sg13g2_buf_1 + PLACED ( 6479040 3780 ) FN ;
    - rebuffer422 sg13g2_buf_1 + PLACED ( 6516000 7560 ) S ;
    - rebuffer423 sg13g2_buf_1 + PLACED ( 6482880 3780 ) N ;
    - rebuffer424 sg13g2_buf_1 + PLACED ( 6481920 30240 ) S ;
    - rebuffer425 sg13g2_buf_1 + PLACED ( 6472320 26460 ) N ;
    - rebuffer426 sg13g2_buf_1 + PLACED ( 6525600 37800 ) FS ;
    - rebuffer4450 sg13g2_buf_1 + PLACED ( 6547200 34020 ) FN ;
    - rebuffer4522 sg13g2_inv_1 + PLACED ( 6726720 22680 ) S ;
    - rebuffer4551 sg13g2_inv_1 + PLACED ( 6603360 30240 ) S ;
    - rebuffer4554 sg13g2_buf_1 + PLACED ( 6602400 34020 ) FN ;
    - rebuffer4607 sg13g2_inv_4 + PLACED ( 6733440 3780 ) N ;
    - rebuffer4922 sg13g2_inv_1 + PLACED ( 6556800 34020 ) FN ;
    - rebuffer4941 sg13g2_inv_1 + PLACED ( 6551040 34020 ) FN ;
    - rebuffer5677 sg13g2_inv_2 + PLACED ( 6465600 15120 ) S ;
    - rebuffer5681 sg13g2_inv_1 + PLACED ( 6653760 30240 ) S ;
    - rebuffer5691 sg13g2_inv_2 + PLACED ( 6461760 34020 ) N ;
    - rebuffer5760 sg13g2_inv_1 + PLACED ( 6614880 34020 ) FN ;
    - rebuffer7424 sg13g2_buf_1 + PLACED ( 6506880 37800 ) S ;
    - rebuffer7551 sg13g2_buf_1 + PLACED ( 6505920 30240 ) S ;
    - rebuffer7624 sg13g2_inv_1 + PLACED ( 6705120 22680 ) FS ;
    - rebuffer8954 sg13g2_buf_1 + PLACED ( 6597600 34020 ) N ;
    - rebuffer9007 sg13g2_inv_1 + PLACED ( 6753600 30240 ) FS ;
    - rebuffer9099 sg13g2_buf_1 + PLACED ( 6471840 22680 ) FS ;
    - scan_gate\[0\].u_and sg13g2_and2_1 + PLACED ( 6583200 11340 ) N ;
    - scan_gate\[16\].u_and sg13g2_and2_1 + PLACED ( 6622080 3780 ) FN ;
    - scan_gate\[17\].u_and sg13g2_and2_1 + PLACED ( 6626880 3780 ) FN ;
    - scan_gate\[18\].u_and sg13g2_and2_1 + PLACED ( 6641280 3780 ) FN ;
    - scan_gate\[1\].u_and sg13g2_and2_1 + PLACED ( 6579360 3780 ) N ;
    - scan_gate\[6\].u_and sg13g2_and2_1 + PLACED ( 6576960 7560 ) FS ;
    - scan_gate\[7\].u_and sg13g2_and2_1 + PLACED ( 6580800 11340 ) N ;
    - u_apb_regs.clk_running$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 6583200 15120 ) S ;
    - u_apb_regs.isolate_reg\[0\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 6665280 18900 ) N ;
    - u_apb_regs.isolate_reg\[1\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 6673920 22680 ) FS ;
    - u_apb_regs.isolate_reg\[2\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 6656160 11340 ) FN ;
    - u_apb_regs.isolate_reg\[3\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 6676800 11340 ) N ;
    - u_apb_regs.latency_reg\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6639840 37800 ) S ;
    - u_apb_regs.latency_reg\[3\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 6637440 34020 ) FN ;
    - u_apb_regs.latency_reg\[4\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6686400 26460 ) N ;
    - u_apb_regs.latency_reg\[5\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 6690720 30240 ) FS ;
    - u_apb_regs.latency_reg\[6\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6694560 34020 ) N ;
    - u_apb_regs.link_enable_reg\[0\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 6646560 18900 ) FN ;
    - u_apb_regs.link_enable_reg\[1\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 6637920 22680 ) S ;
    - u_apb_regs.link_enable_reg\[2\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 6641280 26460 ) FN ;
    - u_apb_regs.link_enable_reg\[3\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 6658080 26460 ) FN ;
    - u_apb_regs.prdata\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6719520 34020 ) N ;
    - u_apb_regs.prdata\[16\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6757920 15120 ) FS ;
    - u_apb_regs.prdata\[17\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6734400 37800 ) S ;
    - u_apb_regs.prdata\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6693600 37800 ) S ;
    - u_apb_regs.prdata\[21\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6765120 11340 ) FN ;
    - u_apb_regs.prdata\[22\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6756960 7560 ) FS ;
    - u_apb_regs.prdata\[24\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6767040 37800 ) FS ;
    - u_apb_regs.prdata\[25\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6748320 11340 ) N ;
    - u_apb_regs.prdata\[27\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6738240 7560 ) S ;
    - u_apb_regs.prdata\[28\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6756960 26460 ) N ;
    - u_apb_regs.prdata\[29\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6717120 15120 ) S ;
    - u_apb_regs.prdata\[2\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6717120 26460 ) N ;
    - u_apb_regs.prdata\[30\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6720960 7560 ) S ;
    - u_apb_regs.prdata\[31\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6746880 22680 ) FS ;
    - u_apb_regs.prdata\[3\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6713280 30240 ) FS ;
    - u_apb_regs.prdata\[4\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6708480 22680 ) S ;
    - u_apb_regs.prdata\[8\]$_DFFE_PP0P_ sg13g2_sdfrbpq_2 + PLACED ( 6774240 7560 ) FS ;
    - u_apb_regs.pready$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6648480 15120 ) S ;
    - u_apb_regs.pslverr$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6639360 11340 ) N ;
    - u_apb_regs.state\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6644640 7560 ) FS ;
    - u_apb_regs.state\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6621120 11340 ) FN ;
    - u_apb_regs.status_ack$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6585600 11340 ) N ;
    - u_apb_regs.status_hold\[10\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6776640 30240 ) FS ;
    - u_apb_regs.status_hold\[18\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6761280 34020 ) N ;
    - u_apb_regs.status_hold\[20\]$_DFF_P_ sg13g2_sdfrbpq_2 + PLACED ( 6763680 22680 ) S ;
    - u_apb_regs.status_hold\[21\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6757920 30240 ) FS ;
    - u_apb_regs.status_hold\[22\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6773760 26460 ) N ;
    - u_apb_regs.status_hold\[25\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6732480 18900 ) N ;
    - u_apb_regs.status_hold\[27\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6739200 15120 ) FS ;
    - u_apb_regs.status_hold\[28\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6738240 34020 ) N ;
    - u_apb_regs.status_hold\[29\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6714240 18900 ) FN ;
    - u_apb_regs.status_hold\[30\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6718080 11340 ) FN ;
    - u_apb_regs.status_hold\[31\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6736320 26460 ) N ;
    - u_apb_regs.status_hold\[9\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 6778080 34020 ) N ;
    - u_apb_regs.status_request$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6604320 11340 ) FN ;
    - u_apb_regs.timer\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6613440 18900 ) N ;
    - u_apb_regs.timer\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6592800 18900 ) FN ;
    - u_apb_regs.timer\[2\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6616320 26460 ) N ;
    - u_apb_regs.timer\[3\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6621120 37800 ) FS ;
    - u_apb_regs.timer\[4\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6616320 34020 ) N ;
    - u_apb_regs.timer\[5\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6604320 37800 ) FS ;
    - u_apb_regs.u_clk_running_sync.first_stage$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 6594720 22680 ) FS ;
    - u_apb_regs.u_clk_running_sync.q$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 6603360 26460 ) N ;
    - u_apb_regs.u_status_ack_sync.first_stage$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 6602400 15120 ) FS ;
    - u_apb_regs.u_status_ack_sync.q$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 6625440 7560 ) FS ;
    - u_apb_regs.u_status_gate.u_cell sg13g2_slgcp_1 + PLACED ( 6627360 15120 ) FS ;
    - u_apb_regs.u_status_request_sync.first_stage$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 6598560 7560 ) S ;
    - u_apb_regs.u_status_request_sync.q$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 6585600 7560 ) S ;
    - u_frame_builder.u_receive_fifo_0.discard_timer\[0\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6580800 34020 ) N ;
    - u_frame_builder.u_receive_fifo_0.discard_timer\[1\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6586560 30240 ) FS ;
    - u_frame_builder.u_receive_fifo_0.discard_timer\[2\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6584640 26460 ) N ;
    - u_frame_builder.u_receive_fifo_0.discard_timer\[3\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 6577920 22680 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[1\].entry\[3\]\[14\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6555360 30240 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[1\].entry\[3\]\[17\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6562080 34020 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[1\].entry\[3\]\[8\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6558240 26460 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[0\]\[13\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6555360 15120 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[0\]\[14\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6564000 11340 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[0\]\[15\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6559200 18900 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[0\]\[17\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6557760 3780 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[0\]\[8\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6558720 7560 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[1\]\[10\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6490560 3780 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[1\]\[15\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6485760 11340 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[1\]\[17\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6491040 7560 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[1\]\[20\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6553920 37800 ) S ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[1\]\[8\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6508800 37800 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[1\]\[9\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6507360 3780 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[2\]\[16\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6584640 37800 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[2\]\[8\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6535200 37800 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[3\]\[10\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6519840 7560 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[3\]\[13\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6495360 22680 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[3\]\[14\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6515040 18900 ) FN ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[3\]\[15\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6545760 11340 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[3\]\[17\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6510240 11340 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[3\]\[20\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6527040 11340 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[3\]\[8\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6528000 3780 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[2\].entry\[3\]\[9\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6536640 7560 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[0\]\[14\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6527520 34020 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[0\]\[17\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6512640 30240 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[0\]\[8\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6516960 26460 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[1\]\[14\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6471360 18900 ) FN ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[1\]\[17\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6500160 15120 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[1\]\[8\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6496320 18900 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[1\]\[9\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6487680 30240 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[2\]\[14\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6490080 37800 ) FS ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[2\]\[16\]$_DFFE_PP_ sg13g2_sdfrbpq_2 + PLACED ( 6464640 30240 ) S ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[2\]\[20\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6482880 34020 ) N ;
    - u_frame_builder.u_receive_fifo_0.storage_group\[3\].entry\[2\]\[9\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 6510720 34020 ) N ;
    - u_reset_ctrl.u_clk_reset_sync.first_stage$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 6703200 15120 ) FS ;
    - u_reset_ctrl.u_clk_reset_sync.second_stage$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 6715200 3780 ) N ;
    - u_reset_ctrl.u_pclk_reset_sync.first_stage$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 6591360 3780 ) N ;
    - u_reset_ctrl.u_pclk_reset_sync.second_stage$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 6604320 3780 ) N ;
END COMPONENTS

END DESIGN
