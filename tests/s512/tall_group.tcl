# Every macro in one column against the east edge: the stack that no
# longer fits.
set macro_groups {
  {stream east north {
    {u_kbuf0 u_kbuf1}
    {u_kbuf2 u_kbuf3}
    {g_stab.u_stab0 g_stab.u_stab1}
    {g_stab.u_stab2 g_stab.u_stab3}
    {g_state.u_state g_state.u_count}
  }}
}
