VERSION 5.8 ;
MACRO fakeram_256x64
  SIZE 16.720 BY 42.000 ;
END fakeram_256x64
MACRO DFFHQNx1_ASAP7_75t_R
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO NAND2x1_ASAP7_75t_R
  SIZE 0.432 BY 0.27 ;
END NAND2x1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  SIZE 0.216 BY 0.27 ;
END TIELOx1_ASAP7_75t_R
END LIBRARY
