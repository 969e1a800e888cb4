VERSION 5.8 ;
MACRO tiny
  CLASS BLOCK ;
  SIZE 40 BY 60 ;
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10 0.1 10.024 ;
    END
  END q
END tiny
END LIBRARY
