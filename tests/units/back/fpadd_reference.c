// C entry to the integer FP32 reference, for the simulator's DPI
#include <stdbool.h>
#include "fpadd_reference.h"

#ifdef __cplusplus
extern "C"
#endif
unsigned int fpadd_model(unsigned int a, unsigned int b)
{
    return fpadd_reference(a, b);
}
