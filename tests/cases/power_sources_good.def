VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sources ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

BLOCKAGES 2 ;
    - LAYER M8 RECT ( 100000 50000 ) ( 200000 100000 ) ;
    - LAYER M9 RECT ( 100000 50000 ) ( 200000 100000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2700 1000 ) ( 2700 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 2700 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 2700 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 13500 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 13500 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 24300 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 24300 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 35100 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 35100 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 45900 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 45900 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 56700 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 56700 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 67500 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 67500 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 78300 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 78300 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 89100 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 89100 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 99900 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 99900 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 110700 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 110700 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 121500 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 121500 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 132300 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 132300 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 143100 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 143100 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 153900 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 153900 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 164700 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 164700 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 175500 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 175500 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 186300 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 186300 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 197100 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 197100 20000 ) via8_9_1600_1600 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 8100 1000 ) ( 8100 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 8100 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 8100 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 18900 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 18900 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 29700 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 29700 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 40500 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 40500 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 51300 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 51300 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 62100 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 62100 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 72900 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 72900 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 83700 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 83700 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 94500 1000 ) ( * 99000 )
      NEW M8 0 + SHAPE STRIPE ( 94500 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 105300 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 105300 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 116100 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 116100 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 126900 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 126900 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 137700 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 137700 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 148500 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 148500 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 159300 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 159300 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 170100 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 170100 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 180900 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 180900 20000 ) via8_9_1600_1600
      NEW M9 1600 + SHAPE STRIPE ( 191700 1000 ) ( * 49000 )
      NEW M8 0 + SHAPE STRIPE ( 191700 20000 ) via8_9_1600_1600 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
