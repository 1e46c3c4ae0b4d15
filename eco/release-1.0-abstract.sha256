4d994a2e6a19e61102331d660c6a41df0307664a0c15adf8a4512b03cef82cf3  kv_slice.lef
