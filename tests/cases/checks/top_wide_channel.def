VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN goby_olu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 336582 242190 ) ;
COMPONENTS 8 ;
  - u_bank0 olu_bank + FIXED ( 10368 0 ) N ;
  - u_bank1 olu_bank + FIXED ( 10368 141210 ) FS ;
  - u_bank2 olu_bank + FIXED ( 88128 0 ) N ;
  - u_bank3 olu_bank + FIXED ( 88128 141210 ) FS ;
  - u_bank4 olu_bank + FIXED ( 165888 0 ) N ;
  - u_bank5 olu_bank + FIXED ( 165888 141210 ) FS ;
  - u_bank6 olu_bank + FIXED ( 246348 0 ) N ;
  - u_bank7 olu_bank + FIXED ( 243648 141210 ) FS ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
