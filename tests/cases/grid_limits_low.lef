# The kit's current limits divided by 20, a bad input of make grid-current-bad
LAYER Metal1
  DCCURRENTDENSITY AVERAGE 0.05 ;
END Metal1
LAYER Via1
  DCCURRENTDENSITY AVERAGE 0.02 ;
END Via1
LAYER Metal2
  DCCURRENTDENSITY AVERAGE 0.1 ;
END Metal2
LAYER Via2
  DCCURRENTDENSITY AVERAGE 0.02 ;
END Via2
LAYER Metal3
  DCCURRENTDENSITY AVERAGE 0.1 ;
END Metal3
LAYER Via3
  DCCURRENTDENSITY AVERAGE 0.02 ;
END Via3
LAYER Metal4
  DCCURRENTDENSITY AVERAGE 0.1 ;
END Metal4
LAYER Via4
  DCCURRENTDENSITY AVERAGE 0.02 ;
END Via4
LAYER Metal5
  DCCURRENTDENSITY AVERAGE 0.1 ;
END Metal5
LAYER TopVia1
  DCCURRENTDENSITY AVERAGE 0.07 ;
END TopVia1
LAYER TopMetal1
  DCCURRENTDENSITY AVERAGE 0.75 ;
END TopMetal1
LAYER TopVia2
  DCCURRENTDENSITY AVERAGE 0.5 ;
END TopVia2
LAYER TopMetal2
  DCCURRENTDENSITY AVERAGE 0.8 ;
END TopMetal2
