# The state pair is left out of every group.
set macro_groups {
  {stream east north {
    {g_stab.u_stab0 g_stab.u_stab1}
    {g_stab.u_stab2 g_stab.u_stab3}
  }}
  {key south spread {
    {u_kbuf2 u_kbuf3}
    {u_kbuf0 u_kbuf1}
  }}
}
