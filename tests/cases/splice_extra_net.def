VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldq_pred ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100548 181980 ) ;
NETS 2 ;
    - _04917_ ( _66147_ A ) ( u_ctrl.load_have$_SDFFE_PP0P_ QN ) ( u_ctrl.store_pipe\[1\]$_SDFF_PP0_ SI ) ( _66134_ B ) + USE SIGNAL
      + ROUTED M3 ( 49833 159759 ) RECT ( -9 5 9 17 ) 
      NEW M4 ( 49068 160236 ) RECT ( 11 -12 37 12 ) 
      NEW M4 ( 48492 159756 ) RECT ( -44 -12 -11 12 ) 
      NEW M5 ( 49068 159756 ) ( * 160236 )
      NEW M5 ( 48492 158172 ) ( * 159756 )
      NEW M4 ( 49041 160236 ) ( 49068 * )
      NEW M4 ( 49068 159756 ) ( 49833 * )
      NEW M4 ( 48492 159756 ) ( 49068 * )
      NEW M4 ( 48321 158172 ) ( 48492 * )
      NEW M3 ( 49833 159756 ) ( * 159759 )
      NEW M3 ( 49041 160236 ) ( * 160263 )
      NEW M3 ( 48321 158172 ) ( * 158175 )
      NEW M3 ( 48321 158139 ) ( * 158172 )
      NEW M2 ( 49833 159759 ) ( 49869 * )
      NEW M2 ( 48303 158175 ) ( 48321 * )
      NEW M2 ( 48141 158139 ) ( 48321 * )
      NEW M4 ( 49068 160236 ) VIA45
      NEW M4 ( 49068 159756 ) VIA45
      NEW M4 ( 48492 159756 ) VIA45
      NEW M4 ( 48492 158172 ) VIA45
      NEW M3 ( 49041 160236 ) VIA34
      NEW M3 ( 49833 159756 ) VIA34
      NEW M3 ( 48321 158172 ) VIA34
      NEW M2 ( 49041 160263 ) VIA23
      NEW M2 ( 49833 159759 ) VIA23
      NEW M2 ( 48321 158175 ) VIA23
      NEW M2 ( 48321 158139 ) VIA23
      NEW M1 ( 49869 159759 ) VIA12
      NEW M1 ( 48303 158175 ) VIA12
      NEW M1 ( 48141 158139 ) VIA12 ;
    - _04918_ ( _73465_ A ) ( _73125_ B3 ) ( u_ctrl.second_pending$_SDFFE_PP0P_ QN ) ( u_ctrl.load_pipe\[1\]$_SDFF_PP0_ SI ) + USE SIGNAL
      + ROUTED M4 ( 46845 159804 ) ( 48429 * )
      NEW M4 ( 46737 159804 ) ( 46845 * )
      NEW M3 ( 48429 159804 ) ( * 159957 )
      NEW M3 ( 48429 159759 ) ( * 159804 )
      NEW M3 ( 46845 159723 ) ( * 159804 )
      NEW M3 ( 46773 157869 ) ( * 159804 )
      NEW M2 ( 48429 159957 ) ( 49113 * )
      NEW M2 ( 48411 159759 ) ( 48429 * )
      NEW M2 ( 46683 157869 ) ( 46773 * )
      NEW M3 ( 48429 159804 ) VIA34
      NEW M3 ( 46845 159804 ) VIA34
      NEW M3 ( 46773 159804 ) VIA34
      NEW M2 ( 48429 159957 ) VIA23
      NEW M2 ( 48429 159759 ) VIA23
      NEW M2 ( 46845 159723 ) VIA23
      NEW M2 ( 46773 157869 ) VIA23
      NEW M1 ( 49113 159957 ) VIA12
      NEW M1 ( 48411 159759 ) VIA12
      NEW M1 ( 46683 157869 ) VIA12 ;
END NETS
END DESIGN
